# ORFS sources this inside a procedure, so what the procedures below share
# is global. The groups, add_buffer and center come from the tree script in
# the same session.
global pad_cell slow_corner samples tile_insertion
set block [ord::get_db_block]
set pad_cell [[ord::get_db] findMaster $::env(TOP_TREE_PAD_CELL)]
set slow_corner [lindex $::env(CORNERS) 0]

# The arrivals are read with the sign-off helpers, from the registers'
# propagated clocks.
source /opt/signoff/sdc.tcl
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement

# TILE INSERTION
# From the max_clock_tree_path of the tiles' slow view.
set tile_master ""
dict for {key net_name} $::clock_tree_groups {
    if {[lindex $key 0] eq "tile"} {
        set tile_master [[$block findInst [lindex $key 1]] getMaster]
    }
}
set tile_insertion ""
set slow_views $::env(ADDITIONAL_LIBS)
if {[info exists ::env(${slow_corner}_LIB_FILES)]} {
    set slow_views $::env(${slow_corner}_LIB_FILES)
}
foreach library $slow_views {
    if {[string match *.gz $library]} {
        continue
    }
    set file [open $library]
    set text [read $file]
    close $file
    if {[regexp "cell\\s*\\(\\s*\"?[$tile_master getName]\"?\\s*\\)" $text]
            && [regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} \
                $text -> value]} {
        set tile_insertion $value
    }
}
if {$tile_insertion eq ""} {
    utl::error FLW 951 "No max_clock_tree_path for [$tile_master getName] in the slow views."
}

# SAMPLES
# Each group's registers are found below its tap, through buffers and clock
# gates, and an even sample of them is timed.
proc clock_loads {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set outputs [lmap output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set output
            }]
            set through 0
            if {[llength $outputs]} {
                set output_pin [sta::find_pin "[$inst getName]/[[[lindex $outputs 0] getMTerm] getName]"]
                set through [expr {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [sta::is_clock $output_pin]}]
            }
            if {$through} {
                lappend pending {*}[lmap output $outputs {$output getNet}]
            } else {
                lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $pins
}

set samples {}
dict for {key net_name} $::clock_tree_groups {
    set pins [clock_loads [$block findNet $net_name]]
    set step [expr {max(1, [llength $pins] / $::env(TOP_TREE_SAMPLES))}]
    set sample {}
    for {set i 0} {$i < [llength $pins]} {incr i $step} {
        lappend sample [lindex $pins $i]
    }
    dict set samples $key $sample
}

# Mean slow latency of each group, the tiles with their insertion delay.
proc group_latencies {} {
    sta::worst_slack_cmd max
    set result {}
    dict for {key pins} $::samples {
        set values {}
        foreach pin $pins {
            set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {[dict exists $found clk $::slow_corner]} {
                lappend values [expr {[dict get $found clk $::slow_corner] * 1e12}]
            }
        }
        set latency [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {[lindex $key 0] eq "tile"} {
            set latency [expr {$latency + $::tile_insertion}]
        }
        dict set result $key $latency
    }
    return $result
}

# A chain of pads between a net's driver and its loads.
proc add_pads {net count} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    lassign [center $driver] x y
    set input_net [odb::dbNet_create [ord::get_db_block] [$net getName]_pad[incr ::tree_buffers]]
    $input_net setSigType CLOCK
    $driver disconnect
    $driver connect $input_net
    for {set i 1} {$i < $count} {incr i} {
        set input_net [add_buffer $::pad_cell pad $x $y $input_net]
    }
    set last [odb::dbInst_create [ord::get_db_block] $::pad_cell clkbuf_pad_[incr ::tree_buffers]]
    $last setLocation $x $y
    $last setPlacementStatus PLACED
    foreach iterm [$last getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
}

# PADS
# The latest group sets the target. Each lag is padded where the groups that
# share it meet: the band's common lag in one chain at the centre, each
# branch's in one at its trunk end, and the rest at each tap. The first round
# pads seven tenths of the lag at the estimated delay, the later ones measure
# the delay of a pad and finish the rest, rounding down below seven tenths of
# a pad, since a group that overshoots can't be taken back.
proc branch_net {key} {
    set tap [[ord::get_db_block] findNet [dict get $::clock_tree_groups $key]]
    foreach iterm [$tap getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[lindex [lmap input [[$iterm getInst] getITerms] {
                if {![$input isInputSignal]} continue
                set input
            }] 0] getNet]
        }
    }
}

set pad_delay $::env(TOP_TREE_PAD_DELAY)
set latencies [group_latencies]
set target [tcl::mathfunc::max {*}[dict values $latencies]]
dict for {key latency} $latencies {
    utl::report [format "  %-40s %7.1f ps before" [join $key] $latency]
}
set total_pads {}
for {set round 1} {$round <= 3} {incr round} {
    set share [expr {$round == 1 ? 0.7 : 1.0}]
    set lags [dict map {key latency} $latencies {expr {$share * ($target - $latency)}}]
    set pads {}

    # band and branches
    if {$round == 1} {
        set band_lag 1e9
        set branch_lags {}
        dict for {key lag} $lags {
            if {[lindex $key 0] eq "tile"} {
                continue
            }
            set band_lag [expr {min($band_lag, $lag)}]
            set branch [lindex $key 0]
            dict set branch_lags $branch [expr {[dict exists $branch_lags $branch] ? min($lag, [dict get $branch_lags $branch]) : $lag}]
        }
        set count [expr {int($band_lag / $pad_delay)}]
        if {$count > 0} {
            add_pads [$block findNet $::clock_tree_band_root] $count
        }
        dict for {key lag} $lags {
            if {[lindex $key 0] ne "tile"} {
                dict set lags $key [expr {$lag - $count * $pad_delay}]
                dict set pads $key $count
            }
        }
        dict for {branch lag} $branch_lags {
            set extra [expr {int(($lag - $count * $pad_delay) / $pad_delay)}]
            if {$extra > 0} {
                add_pads [branch_net [list $branch free]] $extra
                dict for {key group_lag} $lags {
                    if {[lindex $key 0] eq $branch} {
                        dict set lags $key [expr {$group_lag - $extra * $pad_delay}]
                        dict incr pads $key $extra
                    }
                }
            }
        }
    }

    # taps
    dict for {key lag} $lags {
        set count [expr {int($lag / $pad_delay + ($round == 1 ? 0.0 : 0.3))}]
        if {$count > 0} {
            add_pads [$block findNet [dict get $::clock_tree_groups $key]] $count
            dict incr pads $key $count
        }
    }
    estimate_parasitics -placement
    set before $latencies
    set latencies [group_latencies]
    set added [tcl::mathop::+ 0 {*}[lmap {key count} $pads {set count}]]
    utl::info FLW 952 [format "Balance round %d: target %.1f ps, groups %.1f to %.1f ps." $round $target \
        [tcl::mathfunc::min {*}[dict values $latencies]] [tcl::mathfunc::max {*}[dict values $latencies]]]
    if {![dict size $pads]} {
        break
    }

    set gains {}
    dict for {key count} $pads {
        if {$count > 0} {
            lappend gains [expr {([dict get $latencies $key] - [dict get $before $key]) / $count}]
        }
    }
    set pad_delay [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
    utl::info FLW 953 [format "A pad measured %.1f ps." $pad_delay]
}
dict for {key latency} $latencies {
    utl::report [format "  %-40s %7.1f ps" [join $key] $latency]
}
