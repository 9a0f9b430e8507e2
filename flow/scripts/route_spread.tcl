# CELLS SPREAD UNDER THE DETAILED ROUTE'S HOTSPOTS
# The detailed route of the top keeps most of its last violations in a few
# spots of a few square microns: on r23 after a resume's pass 5, 264 of 748
# lay in 5 x 8 um of column 0's scheduler, among 60 AO32, AO221 and OR5
# cells whose nets run between each other, and 258 in a 10 um square under
# column 2's first SRAM channel, whose cells fill 95% of the rows. The
# router's repair passes took off only 4 to 7% a pass there.
#
# This reads the router's report SPREAD_DRC and, in the database SPREAD_ODB,
# gives every core cell that touches SPREAD_MARKERS or more violations
# (each marker grown by SPREAD_HALO um) SPREAD_PADDING sites of padding on
# each side, and legalizes the placement again with at most
# SPREAD_DISPLACEMENT um of movement. Every cell that moved has the wires of
# its signal nets taken off, so that the resumed route routes them from
# their guides, and the database is written back. The placement must be
# legal before and after (check_placement).
read_db $::env(SPREAD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(SPREAD_HALO) * $dbu)}]

set report [open $::env(SPREAD_DRC)]
set text [read $report]
close $report
set markers {}
foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    lappend markers [list [expr {round($x1 * $dbu) - $halo}] [expr {round($y1 * $dbu) - $halo}] \
        [expr {round($x2 * $dbu) + $halo}] [expr {round($y2 * $dbu) + $halo}]]
}
set violations [regexp -all {violation type:} $text]
if {$violations == 0 || [llength $markers] != $violations} {
    utl::error FLW 918 "$::env(SPREAD_DRC): [llength $markers] marker boxes read for $violations violations."
}

set bin [expr {10 * $dbu}]
# Violations each core cell touches, by a grid of 10 um bins over the markers.
array unset ::bins
set index 0
foreach marker $markers {
    lassign $marker x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            lappend ::bins($bx,$by) $index
        }
    }
    incr index
}
set padded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set box [$inst getBBox]
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    set touched {}
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            if {![info exists ::bins($bx,$by)]} {
                continue
            }
            foreach m $::bins($bx,$by) {
                lassign [lindex $markers $m] mx1 my1 mx2 my2
                if {$mx1 < $x2 && $x1 < $mx2 && $my1 < $y2 && $y1 < $my2} {
                    lappend touched $m
                }
            }
        }
    }
    if {[llength [lsort -unique $touched]] >= $::env(SPREAD_MARKERS)} {
        lappend padded $inst
    }
}
utl::info FLW 919 "$violations violations read, [llength $padded] cells touch $::env(SPREAD_MARKERS) or more of them."
if {![llength $padded]} {
    return
}

array unset ::before
foreach inst [$block getInsts] {
    set ::before([$inst getName]) [$inst getLocation]
}
check_placement
foreach inst $padded {
    dpl::set_padding_inst $inst $::env(SPREAD_PADDING) $::env(SPREAD_PADDING)
}
detailed_placement -max_displacement $::env(SPREAD_DISPLACEMENT)
foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
}
check_placement

set moved 0
set nets {}
foreach inst [$block getInsts] {
    if {$::before([$inst getName]) eq [$inst getLocation]} {
        continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
set cut 0
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cut
    }
}
utl::info FLW 920 "[llength $padded] cells padded by $::env(SPREAD_PADDING) sites, $moved cells moved, the wires of $cut nets taken off."
write_db $::env(SPREAD_ODB).new
file rename -force $::env(SPREAD_ODB).new $::env(SPREAD_ODB)
