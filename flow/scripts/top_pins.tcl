# RESERVED M7 TRACKS
# pdngen drops every strap within spacing of an obstruction, the landings
# beside the reserved tracks too, so the tracks are blocked after the grid.
source $::env(FLOW_SCRIPTS)/top_tracks.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc port_names {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# SUPPLY WIRES
# The grid is built before the pins, so that no pin lands on a strap or a landing.
set supply_boxes [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] in {M3 M4 M5 M6 M7}} {
                dict lappend supply_boxes [[$wire getTechLayer] getName] \
                    [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend supply_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Tracks of a layer between two positions along an edge, without those that a
# supply wire or an obstruction of the same layer takes near that edge.
proc free_tracks {layer_name low high edge_box supply_boxes} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set keepout [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

    lassign $edge_box edge_x1 edge_y1 edge_x2 edge_y2
    set taken {}
    if {[dict exists $supply_boxes $layer_name]} {
        foreach box [dict get $supply_boxes $layer_name] {
            lassign $box x1 y1 x2 y2
            if {$x2 < $edge_x1 || $x1 > $edge_x2 || $y2 < $edge_y1 || $y1 > $edge_y2} {
                continue
            }
            lappend taken [expr {$vertical ? [list $x1 $x2] : [list $y1 $y2]}]
        }
    }

    set tracks {}
    set first [expr {max(0, int(ceil(double($low - $origin) / $step)))}]
    for {set index $first} {$index < $count} {incr index} {
        set position [expr {$origin + $index * $step}]
        if {$position > $high} {
            break
        }
        set clear 1
        foreach span $taken {
            if {$position + $keepout > [lindex $span 0] && $position - $keepout < [lindex $span 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend tracks $position
        }
    }
    return $tracks
}

# Spreads pins evenly over a span, alternating between layers. Each pin takes
# the first free track of its layer at or after its even share of the span.
proc spread_pins {names layers low high side supply_boxes} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {5 * $dbu}]
    switch $side {
        west  { set edge_box [list [$die xMin] $low [expr {[$die xMin] + $reach}] $high] }
        east  { set edge_box [list [expr {[$die xMax] - $reach}] $low [$die xMax] $high] }
        north { set edge_box [list $low [expr {[$die yMax] - $reach}] $high [$die yMax]] }
    }

    foreach layer $layers {
        set tracks($layer) [free_tracks $layer $low $high $edge_box $supply_boxes]
        set next($layer) 0
    }

    set count [llength $names]
    set pitch [expr {double($high - $low) / $count}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set target [expr {$low + ($index + 0.5) * $pitch}]
        while {$next($layer) < [llength $tracks($layer)] && [lindex $tracks($layer) $next($layer)] < $target} {
            incr next($layer)
        }
        if {$next($layer) >= [llength $tracks($layer)]} {
            utl::error FLW 961 "No free $layer track is left for $name on the $side edge."
        }
        set position [lindex $tracks($layer) $next($layer)]
        incr next($layer)

        set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        set length 0.192
        if {$side in {west east}} {
            set location [list [ord::dbu_to_microns [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]] \
                [ord::dbu_to_microns $position]]
            set size [list $length $width]
        } else {
            set location [list [ord::dbu_to_microns $position] [ord::dbu_to_microns [$die yMax]]]
            set size [list $width $length]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# BAND
# The band lies between the tile rows, whose masters give its edges.
set tile_height 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mlse_tile"} {
        set tile_height [[$inst getMaster] getHeight]
    }
}
set band_channel [expr {round(10.26 * $dbu)}]
set band_bottom [expr {[$die yMin] + $tile_height + $band_channel}]
set band_top [expr {[$die yMax] - $tile_height - $band_channel}]
set band_margin [expr {round(1.0 * $dbu)}]

# WEST EDGE: SAMPLES AND TENTATIVE DECISIONS
# Lane by lane from south to north, each lane's sample bits and then its
# tentative decision, with rx_valid in the middle of the word.
set west_pins {}
for {set lane 0} {$lane < 100} {incr lane} {
    if {$lane == 50} {
        lappend west_pins rx_valid
    }
    for {set bit 0} {$bit < 6} {incr bit} {
        lappend west_pins "rx_sample\[[expr {6 * $lane + $bit}]\]"
    }
    for {set bit 0} {$bit < 2} {incr bit} {
        lappend west_pins "rx_tent\[[expr {2 * $lane + $bit}]\]"
    }
}
spread_pins $west_pins {M4 M6} [expr {$band_bottom + $band_margin}] [expr {$band_top - $band_margin}] west $supply_boxes

# EAST EDGE: DECISIONS
set east_pins {}
for {set lane 0} {$lane < 100} {incr lane} {
    if {$lane == 50} {
        lappend east_pins dec_valid
    }
    for {set bit 0} {$bit < 2} {incr bit} {
        lappend east_pins "dec_data\[[expr {2 * $lane + $bit}]\]"
    }
}
spread_pins $east_pins {M4 M6} [expr {$band_bottom + $band_margin}] [expr {$band_top - $band_margin}] east $supply_boxes

# NORTH EDGE: SCAN, CLOCKS, RESETS AND RING
# The scan pins sit over the channels between the tile columns, on M5 and M3,
# so that their nets run down a channel to the band. Over a tile the router
# finds no free M7 track beside the reserved ones and the supply pairs.
# Columns 0 and 1 share the first channel and columns 2 and 3 the third. The
# clocks, resets, ring and scan enable sit in the middle channel.
set group_span [expr {round(20.0 * $dbu)}]
set channel_margin [expr {round(1.0 * $dbu)}]
set tile_gap [expr {round(10.08 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mlse_tile"} {
        set tile_width [[$inst getMaster] getWidth]
    }
}

foreach {channel columns} {0 {0 1} 2 {2 3}} {
    set names {}
    foreach column $columns {
        foreach tile [list $column [expr {$column + 4}]] {
            for {set chain 0} {$chain < 4} {incr chain} {
                lappend names "scan_in\[[expr {4 * $tile + $chain}]\]" "scan_out\[[expr {4 * $tile + $chain}]\]"
            }
        }
        foreach chain [list [expr {32 + 2 * $column}] [expr {33 + 2 * $column}]] {
            lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
        }
    }
    set low [expr {[$die xMin] + ($channel + 1) * $tile_width + $channel * $tile_gap + $channel_margin}]
    set high [expr {$low + $tile_gap - 2 * $channel_margin}]
    spread_pins $names {M5 M3} $low $high north $supply_boxes
}

set names {clk rst_n ring_clk ring_rst_n ring_in ring_en ring_load ring_out scan_en}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
spread_pins $names {M7} [expr {$centre - $group_span / 4}] [expr {$centre + $group_span / 4}] north $supply_boxes

# COMPLETENESS
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 962 "Port [$bterm getName] has no pin."
    }
}
utl::info FLW 963 "Placed [llength $west_pins] west, [llength $east_pins] east and 89 north pins."
