# CONSTRAINTS ON THE TREE
# The port delays take a register at the mean clock arrival as reference.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# The arrivals below are read from the timing graph, which only a timing
# query brings up to date.
sta::worst_slack_cmd max

set block [ord::get_db_block]

# Clock latency of a pin at the slow corner, in ps.
proc slow_latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
        if {$clock eq "clk" && [dict exists $corners WC]} {
            return [expr {[dict get $corners WC] * 1e12}]
        }
    }
    return ""
}

# SRAM CLOCK PINS
# Each SRAM is clocked from the tree net near it whose latency comes closest
# to 50 ps ahead of the mean of the registers that drive or capture it.
set register_clock_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name [$pin instance]] $pin
}

# Every load pin of the tree, with its place. A net is judged by the latency
# at its loads near the SRAM, which counts the wire that the SRAM will share.
set tree_loads {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend tree_loads [list $net "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Source of a clock net, up through the tree's buffers: a port or a clock
# gate. An SRAM may only move to a net of its own source, because a net below
# a clock gate carries another clock for the simulator and for the silicon.
set ::clock_sources [dict create]
proc clock_source {net} {
    set name [$net getName]
    if {[dict exists $::clock_sources $name]} {
        return [dict get $::clock_sources $name]
    }
    set source ""
    foreach bterm [$net getBTerms] {
        set source "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set source "cell [$inst getName]"
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set source [clock_source [$input getNet]]
                }
            }
        }
    }
    dict set ::clock_sources $name $source
    return $source
}

set lead_target 50.0
set placed_pins 0
set sram_means {}
set report [open $::env(REPORTS_DIR)/sram_clocks.rpt w]
puts $report [format "%-48s %-6s %10s %10s %8s" sram pin registers clock lead]
puts $report "(slow corner, ps: mean latency of the SRAM's registers less its clock pin's)"

foreach entry $::sram_pins {
    lassign $entry name pin_name net_name
    set original [$block findNet $net_name]
    if {$original eq "NULL"} {
        utl::error FLW 947 "The clock net $net_name of SRAM $name is gone after the tree."
    }
    set source [clock_source $original]
    if {$source eq ""} {
        utl::error FLW 948 "The clock net $net_name of SRAM $name has no driver."
    }
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin_name]
    set box [$inst getBBox]
    set pin_x [$box xMin]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # The names hold escaped brackets, which a get_cells pattern would read.
    set inputs {}
    set outputs {}
    foreach sta_pin [get_pins -of_objects [sta::find_instance $name]] {
        switch [get_property $sta_pin direction] {
            input  { lappend inputs $sta_pin }
            output { lappend outputs $sta_pin }
        }
    }
    set registers [concat \
        [get_fanin -to $inputs -startpoints_only -flat -only_cells] \
        [get_fanout -from $outputs -endpoints_only -flat -only_cells]]
    set latencies {}
    foreach register $registers {
        set register_name [get_full_name $register]
        if {[dict exists $register_clock_pins $register_name]} {
            set latency [slow_latency [dict get $register_clock_pins $register_name]]
            if {$latency ne ""} {
                lappend latencies $latency
            }
        }
    }
    if {![llength $latencies]} {
        utl::error FLW 942 "SRAM $name has no clocked register on its pins."
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

    # The search starts 20 um around the pin and doubles up to 320 um until
    # it finds a tree load.
    set best ""
    set best_error 1e9
    set widest [ord::microns_to_dbu 320]
    for {set reach [ord::microns_to_dbu 20]} {$best eq "" && $reach <= $widest} {set reach [expr {2 * $reach}]} {
        foreach load $tree_loads {
            lassign $load net pin_path x y
            if {abs($x - $pin_x) + abs($y - $pin_y) > $reach || [clock_source $net] ne $source} {
                continue
            }
            set load_pin [sta::find_pin $pin_path]
            if {$load_pin eq "NULL" || $load_pin eq ""} {
                continue
            }
            set latency [slow_latency $load_pin]
            if {$latency eq ""} {
                continue
            }
            set error [expr {abs($mean - $latency - $lead_target)}]
            if {$error < $best_error} {
                set best_error $error
                set best $net
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 943 "No clock tree load lies within 320 um of SRAM $name."
    }
    $iterm connect $best
    incr placed_pins
    lappend sram_means [list $name $pin_name $mean [llength $latencies] [$best getName]]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $sram_means {
    lassign $entry name pin_name mean count net
    set latency [slow_latency [sta::find_pin "$name/$pin_name"]]
    puts $report [format "%-48s %-6s %10d %10.1f %8.1f" $name $pin_name $count $latency [expr {$mean - $latency}]]
}
close $report
utl::info FLW 944 "$placed_pins SRAM clock pins hang on the register tree."

# SETUP AND HOLD
# TOP_SETUP_REPAIR and TOP_HOLD_REPAIR switch the two repairs.
set cells_before [llength [$block getInsts]]
set setup_repair [expr {[info exists ::env(TOP_SETUP_REPAIR)] ? $::env(TOP_SETUP_REPAIR) : 1}]
if {$setup_repair && $::env(TOP_HOLD_REPAIR)} {
    repair_timing_helper
} elseif {$setup_repair} {
    repair_timing_helper -setup
} elseif {$::env(TOP_HOLD_REPAIR)} {
    repair_timing_helper -hold
} else {
    utl::warn FLW 946 "Neither setup nor hold is repaired after the tree."
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 945 "Timing repair after the tree added [expr {[llength [$block getInsts]] - $cells_before}] cells."

report_metrics 4 "cts final"
