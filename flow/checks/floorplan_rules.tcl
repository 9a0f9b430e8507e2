# Usage: openroad -exit floorplan_rules.tcl with env CHECK_LEVEL (tile or top), CHECK_ODB,
# CHECK_CONFIG (the level's ORFS config.mk) and optionally CHECK_BREAK (a rule to break first).

set level  $::env(CHECK_LEVEL)
set config $::env(CHECK_CONFIG)
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}

proc pass {message} {
    puts "pass: $message"
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc on_grid {value step} {
    set ratio [expr {$value / $step}]
    return [expr {abs($ratio - round($ratio)) < 1e-6}]
}

proc config_value {name} {
    global config
    set file [open $config]
    set text [read $file]
    close $file
    if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)$" $text -> value]} {
        return ""
    }
    return [string trim $value]
}

proc pin_side {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        [list west [expr {$x - [$die xMin]}]] \
        [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] \
        [list north [expr {[$die yMax] - $y}]]]
    return [lindex [lsort -integer -index 1 $distances] 0 0]
}

proc pin_layer {bterm} {
    return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

# Each scan chain runs from scan_in[i] through SI and QN pins to scan_out[i].
# Port buffers and repair buffers or inverters on the way are followed.
proc through_buffer {iterm} {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return "NULL"
    }
    foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getNet]
        }
    }
    return "NULL"
}

proc chain_length {block index} {
    set nets [list [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set length 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$index\]"} {
                return $length
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend nets [[[$iterm getInst] findITerm QN] getNet]
                incr length
            } else {
                set next [through_buffer $iterm]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
        if {$length > 100000} {
            break
        }
    }
    return -1
}

# DELIBERATE BREAKS
# CI breaks one rule on a copy in memory and expects this script to fail.
if {[info exists ::env(CHECK_BREAK)]} {
    switch $::env(CHECK_BREAK) {
        pin_side {
            set bterm [lindex [$block getBTerms] 0]
            set bpin [lindex [$bterm getBPins] 0]
            set box [lindex [$bpin getBoxes] 0]
            set layer [$box getTechLayer]
            odb::dbBox_destroy $box
            set y [expr {[$die yMax] - 100}]
            set x [expr {([$die xMin] + [$die xMax]) / 2}]
            odb::dbBox_create $bpin $layer $x [expr {$y - 50}] [expr {$x + 24}] $y
        }
        keepout {
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master isBlock] && [$master getName] ne "mlse_tile"} {
                    set box [$inst getBBox]
                    set site [[lindex [$block getRows] 0] getSite]
                    odb::dbRow_create $block keepout_break $site [$box xMax] [$box yMin] R0 HORIZONTAL 10 [$site getWidth]
                    break
                }
            }
        }
        macro_orient {
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock]} {
                    $inst setOrient R90
                    break
                }
            }
        }
        default {
            fail "unknown rule to break: $::env(CHECK_BREAK)"
        }
    }
}

# OUTLINE AND GRID
foreach {name value step} [list \
    "die width" [um [$die dx]] 0.144 \
    "die height" [um [$die dy]] 0.27] {
    if {[on_grid $value $step]} {
        pass "$name [format %.3f $value] um on the $step um grid"
    } else {
        fail "$name [format %.3f $value] um off the $step um grid"
    }
}

# UTILIZATION
# Standard cells against the area of the rows, which is where they can stand.
# The top's core is the whole die, and its channels and the strips beside the
# macros have no rows.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
lassign [dict get {tile {50 66} top {30 75}} $level] low high
if {$utilization >= $low && $utilization <= $high} {
    pass "utilization [format %.1f $utilization]% of the rows within $low to $high%"
} else {
    fail "utilization [format %.1f $utilization]% of the rows outside $low to $high%"
}

# ROUTING LAYERS
set top_layer [config_value MAX_ROUTING_LAYER]
set wanted [dict get {tile M6 top M7} $level]
if {$top_layer eq $wanted} {
    pass "routing stops at $top_layer"
} else {
    fail "MAX_ROUTING_LAYER is '$top_layer', not $wanted"
}

# PIN SIDES AND LAYERS
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$level eq "tile"} {
        set side south
        set layers {M3 M5}
    } elseif {[string match rx_* $name]} {
        set side west
        set layers {M4 M6}
    } elseif {[string match dec_* $name]} {
        set side east
        set layers {M4 M6}
    } elseif {[string match scan_in* $name] || [string match scan_out* $name]} {
        set side north
        set layers {M3 M5}
    } else {
        set side north
        set layers {M7}
    }
    if {[llength [$bterm getBPins]] == 0} {
        fail "pin $name is not placed"
        incr misplaced
        continue
    }
    if {[pin_side $bterm] ne $side || [pin_layer $bterm] ni $layers} {
        fail "pin $name on the [pin_side $bterm] edge in [pin_layer $bterm], wanted $side in $layers"
        incr misplaced
    }
}
if {!$misplaced} {
    pass "every pin on its edge and layer"
}

# MACROS AND TILES
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
        fail "macro $name leaves the die"
    }
    if {[$master getName] eq "mlse_tile"} {
        set wanted [expr {[$box yMin] >= $middle_y ? "R0" : "MX"}]
        if {$orient ne $wanted} {
            fail "tile $name is $orient, wanted $wanted"
        }
        if {![on_grid [um [$box xMin]] 0.144] || ![on_grid [um [$box yMin]] 0.27]} {
            fail "tile $name at ([um [$box xMin]], [um [$box yMin]]) is off the 0.144 x 0.27 um grid"
        }
    } elseif {$orient ni {R0 MY}} {
        fail "macro $name is $orient; macros are only flipped about the y axis"
    }
    if {![$inst isFixed]} {
        fail "macro $name is not fixed"
    }
}
pass "macro orientation, grid and outline checked"

# KEEP-OUTS
# No row may reach within 2.16 um of a band macro's sides or 1.08 um of its
# top and bottom, unless a placement blockage covers the strip.
set obstructions [$block getObstructions]
if {$level eq "top"} {
    set side_keepout [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
    set end_keepout [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
    set blockage_boxes [lmap blockage [$block getBlockages] {$blockage getBBox}]
    set crowded 0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq "mlse_tile"} continue
        incr macros
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $side_keepout}]
        set x2 [expr {[$box xMax] + $side_keepout}]
        set y1 [expr {[$box yMin] - $end_keepout}]
        set y2 [expr {[$box yMax] + $end_keepout}]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMax] <= $x1 || [$row_box xMin] >= $x2 || [$row_box yMax] <= $y1 || [$row_box yMin] >= $y2} continue
            set covered 0
            foreach blockage_box $blockage_boxes {
                if {[$blockage_box xMin] <= max($x1, [$row_box xMin]) && [$blockage_box xMax] >= min($x2, [$row_box xMax]) &&
                    [$blockage_box yMin] <= max($y1, [$row_box yMin]) && [$blockage_box yMax] >= min($y2, [$row_box yMax])} {
                    set covered 1
                }
            }
            if {!$covered} {
                fail "row [$row getName] reaches into the keep-out of macro [$inst getName]"
                incr crowded
                break
            }
        }
    }
    if {$macros == 0} {
        fail "the band has no macros to keep cells away from"
    } elseif {!$crowded} {
        pass "no row within the keep-out of the band's $macros macros"
    }
}

# RESERVED M7 TRACKS
if {$level eq "top"} {
    set m7 [$tech findLayer M7]
    set reserved {}
    foreach obstruction $obstructions {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m7 && [$box getDY] >= [$die dy]} {
            dict set reserved [expr {([$box xMin] + [$box xMax]) / 2}] 1
        }
    }
    set period [expr {round(0.192 * $dbu)}]
    set first [expr {round(0.016 * $dbu)}]
    set missing 0
    for {set x [expr {[$die xMin] + $first}]} {$x <= [$die xMax]} {incr x $period} {
        if {![dict exists $reserved $x]} {
            incr missing
        }
    }
    if {$missing} {
        fail "$missing reserved M7 tracks have no full-height obstruction"
    } else {
        pass "[dict size $reserved] reserved M7 tracks blocked"
    }
    set half [expr {round(0.016 * $dbu)}]
    set crossing 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $m7} continue
                set offset [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin] - $first}]
                set nearest [expr {round(double($offset) / $period) * $period}]
                if {abs($offset - $nearest) < 2 * $half} {
                    incr crossing
                }
            }
        }
    }
    if {$crossing} {
        fail "$crossing M7 pins sit on reserved tracks"
    } else {
        pass "no M7 pin on a reserved track"
    }
}

# SCAN CHAINS
set chains [dict get {tile {0 1 2 3} top {32 33 34 35 36 37 38 39}} $level]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
foreach index $chains {
    set length [chain_length $block $index]
    if {$length < 0} {
        fail "scan chain $index does not reach scan_out\[$index\]"
    } else {
        incr chained $length
    }
}
if {$chained == $scan_flops && $scan_flops > 0} {
    pass "[llength $chains] chains hold all $scan_flops scan flops"
} else {
    fail "chains hold $chained of $scan_flops scan flops"
}

puts "$failures floorplan rules failed"
if {$failures} {
    exit 1
}
