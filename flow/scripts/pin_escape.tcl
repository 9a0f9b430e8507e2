# PINS WHOSE TRACK A SUPPLY SHAPE BLOCKS AT THE EDGE
# The floorplan's pin picker (top_pins.tcl) keeps each pin clear of the
# supply wires of its own layer by the layer's minimum spacing, but not of
# the supply vias' landings on that layer, nor by the wider spacing that the
# layer's spacing table gives next to a wide shape (0.072 um on M4 to M7).
# On the top's west edge both columns of M2-to-M5 via stacks (x 0.24 to
# 0.55 um, one landing every 0.27 um) cross the M4 pins' tracks, and some M6
# pins lie 0.063 um from a 0.288 um M6 strap. Such a pin can leave the edge
# only by a jog in the few tracks between the edge and the vias, and one
# beside a wide strap breaks the spacing rule by itself, which no route can
# mend.
#
# For every signal pin at the die's edge this finds the supply shapes of the
# pin's layer (wires, via landings and obstructions) that come within the
# spacing table's distance of the pin's track over its first
# PIN_ESCAPE_DEPTH um into the die. A pin so blocked moves to the nearest
# track of its layer that no such shape blocks and that keeps a free track
# to every other pin of that layer; the wires of its net, where it has any,
# are taken off, so that the detailed route routes the net again from its
# guide. The move stays within one global-route cell in practice (FLW-0916
# gives the distance). The database PIN_ESCAPE_ODB is written back.
# PIN_ESCAPE_CHECK=1 only reports.
set depth_um [expr {[info exists ::env(PIN_ESCAPE_DEPTH)] ? $::env(PIN_ESCAPE_DEPTH) : 1.0}]
set reach_um [expr {[info exists ::env(PIN_ESCAPE_REACH)] ? $::env(PIN_ESCAPE_REACH) : 1.0}]
set check_only [expr {[info exists ::env(PIN_ESCAPE_CHECK)] && $::env(PIN_ESCAPE_CHECK)}]

read_db $::env(PIN_ESCAPE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set depth [expr {round($depth_um * $dbu)}]
set reach [expr {round($reach_um * $dbu)}]

# The strip of the die along each edge in which pins and their escapes lie.
proc edge_strip {side} {
    global die depth reach
    set margin [expr {$depth + $reach}]
    switch $side {
        west  { return [list [$die xMin] [$die yMin] [expr {[$die xMin] + $margin}] [$die yMax]] }
        east  { return [list [expr {[$die xMax] - $margin}] [$die yMin] [$die xMax] [$die yMax]] }
        north { return [list [$die xMin] [expr {[$die yMax] - $margin}] [$die xMax] [$die yMax]] }
        south { return [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $margin}]] }
    }
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Supply and obstruction shapes by layer, each as {x1 y1 x2 y2}.
set fixed [dict create]
proc add_fixed {layer box} {
    global fixed
    if {[$layer getType] eq "ROUTING"} {
        dict lappend fixed [$layer getName] $box
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                add_fixed [$wire getTechLayer] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                continue
            }
            lassign [$wire getViaXY] vx vy
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
                set via [$wire getTechVia]
            }
            foreach box [$via getBoxes] {
                add_fixed [$box getTechLayer] [list [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
                    [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    add_fixed [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Signal pins at the edge: name, side, layer, box.
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$box xMin] == [$die xMin]} {
                set side west
            } elseif {[$box xMax] == [$die xMax]} {
                set side east
            } elseif {[$box yMax] == [$die yMax]} {
                set side north
            } elseif {[$box yMin] == [$die yMin]} {
                set side south
            } else {
                continue
            }
            lappend pins [list $bterm $side $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
}
if {![llength $pins]} {
    utl::error FLW 913 "[file tail $::env(PIN_ESCAPE_ODB)] has no signal pin at the die's edge."
}

# The pin's track as a box from the edge to the escape depth, for a pin
# centred on track position c across the edge.
proc corridor {side c half} {
    global die depth
    switch $side {
        west  { return [list [$die xMin] [expr {$c - $half}] [expr {[$die xMin] + $depth}] [expr {$c + $half}]] }
        east  { return [list [expr {[$die xMax] - $depth}] [expr {$c - $half}] [$die xMax] [expr {$c + $half}]] }
        north { return [list [expr {$c - $half}] [expr {[$die yMax] - $depth}] [expr {$c + $half}] [$die yMax]] }
        south { return [list [expr {$c - $half}] [$die yMin] [expr {$c + $half}] [expr {[$die yMin] + $depth}]] }
    }
}

# The first fixed shape of the layer that a corridor comes too close to, by
# the spacing table's distance for the wider of the two and their run
# alongside each other, or {} if none does.
proc blocker {layer corridor shapes} {
    lassign $corridor cx1 cy1 cx2 cy2
    set corridor_width [expr {min($cx2 - $cx1, $cy2 - $cy1)}]
    foreach shape $shapes {
        lassign $shape sx1 sy1 sx2 sy2
        set width [expr {max($corridor_width, min($sx2 - $sx1, $sy2 - $sy1))}]
        set run [expr {max(0, max(min($cx2, $sx2) - max($cx1, $sx1), min($cy2, $sy2) - max($cy1, $sy1)))}]
        set spacing [$layer getSpacing $width $run]
        if {[overlaps [list [expr {$cx1 - $spacing}] [expr {$cy1 - $spacing}] \
                            [expr {$cx2 + $spacing}] [expr {$cy2 + $spacing}]] $shape]} {
            return $shape
        }
    }
    return {}
}

# Positions of a layer's tracks across an edge.
proc track_positions {layer side} {
    global block
    set grid [$block findTrackGrid $layer]
    if {$side in {west east}} {
        set patterns [$grid getNumGridPatternsY]
        set get getGridPatternY
    } else {
        set patterns [$grid getNumGridPatternsX]
        set get getGridPatternX
    }
    set positions {}
    for {set i 0} {$i < $patterns} {incr i} {
        lassign [$grid $get $i] origin count step
        for {set k 0} {$k < $count} {incr k} {
            lappend positions [expr {$origin + $k * $step}]
        }
    }
    return [lsort -integer -unique $positions]
}

# Centre across the edge of a pin box, and its half width.
proc across {side box} {
    lassign $box x1 y1 x2 y2
    if {$side in {west east}} {
        return [list [expr {($y1 + $y2) / 2}] [expr {($y2 - $y1) / 2}]]
    }
    return [list [expr {($x1 + $x2) / 2}] [expr {($x2 - $x1) / 2}]]
}

# Pins' centres by side and layer, so that a moved pin keeps a free track to
# the others.
set centres [dict create]
foreach pin $pins {
    lassign $pin bterm side layer box
    dict lappend centres "$side [$layer getName]" [lindex [across $side $box] 0]
}

set blocked 0
set moved 0
set strip_shapes [dict create]
foreach pin $pins {
    lassign $pin bterm side layer box
    set key "$side [$layer getName]"
    if {![dict exists $strip_shapes $key]} {
        set shapes {}
        set strip [edge_strip $side]
        if {[dict exists $fixed [$layer getName]]} {
            foreach shape [dict get $fixed [$layer getName]] {
                if {[overlaps $shape $strip]} {
                    lappend shapes $shape
                }
            }
        }
        dict set strip_shapes $key $shapes
    }
    set shapes [dict get $strip_shapes $key]
    lassign [across $side $box] centre half
    set shape [blocker $layer [corridor $side $centre $half] $shapes]
    if {$shape eq {}} {
        continue
    }
    incr blocked
    set um [lmap v $shape {format %.3f [expr {double($v) / $dbu}]}]
    utl::info FLW 914 "[$bterm getName] ($side, [$layer getName], at [format %.3f [expr {double($centre) / $dbu}]] um): its track passes within spacing of the supply shape {$um}."
    if {$check_only} {
        continue
    }

    # Nearest free track within reach.
    set pitch [$layer getPitch]
    set best {}
    foreach position [track_positions $layer $side] {
        set distance [expr {abs($position - $centre)}]
        if {$distance == 0 || $distance > $reach} {
            continue
        }
        if {$best ne {} && $distance >= [lindex $best 1]} {
            continue
        }
        set crowded 0
        foreach other [dict get $centres $key] {
            if {$other != $centre && abs($other - $position) < 2 * $pitch} {
                set crowded 1
                break
            }
        }
        if {$crowded || [blocker $layer [corridor $side $position $half] $shapes] ne {}} {
            continue
        }
        set best [list $position $distance]
    }
    if {$best eq {}} {
        utl::error FLW 915 "No free [$layer getName] track within $reach_um um of [$bterm getName] on the $side edge."
    }
    lassign $best position distance

    lassign $box x1 y1 x2 y2
    set length [expr {$side in {west east} ? $x2 - $x1 : $y2 - $y1}]
    set width [expr {2 * $half}]
    switch $side {
        west  { set location [list [$die xMin] $position]; set size [list $length $width] }
        east  { set location [list [$die xMax] $position]; set size [list $length $width] }
        north { set location [list $position [$die yMax]]; set size [list $width $length] }
        south { set location [list $position [$die yMin]]; set size [list $width $length] }
    }
    place_pin -pin_name [$bterm getName] -layer [$layer getName] \
        -location [lmap v $location {ord::dbu_to_microns $v}] \
        -pin_size [lmap v $size {ord::dbu_to_microns $v}] -force_to_die_boundary
    set others [dict get $centres $key]
    set index [lsearch -exact $others $centre]
    dict set centres $key [lreplace $others $index $index $position]

    set net [$bterm getNet]
    set wires "no wires"
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        set wires "the wires of [$net getName] taken off"
    }
    utl::info FLW 916 "[$bterm getName] moved by [format %.3f [expr {double($position - $centre) / $dbu}]] um to [format %.3f [expr {double($position) / $dbu}]] um, $wires."
    incr moved
}

utl::info FLW 917 "[llength $pins] edge pins, $blocked blocked, $moved moved."
if {!$check_only && $moved > 0} {
    write_db $::env(PIN_ESCAPE_ODB).new
    file rename -force $::env(PIN_ESCAPE_ODB).new $::env(PIN_ESCAPE_ODB)
}
