# DESIGN
# Run through the flow's 'run' target, so that the stage's settings, corners
# and libraries are those of the flow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
# The hold buffer of the leftover step (HOLD LEFTOVERS) is checked first.
if {$::env(ECO_LEFTOVER_CELL) ni $::env(HOLD_BUFFER_CELLS)} {
    utl::error FLW 934 "The leftover cell $::env(ECO_LEFTOVER_CELL) is none of the hold buffers ($::env(HOLD_BUFFER_CELLS))."
}

# PARASITICS
source $::env(FLOW_SCRIPTS)/eco_parasitics.tcl
load_extracted $::env(ECO_INPUT) $::env(RESULTS_DIR)/eco_before.spef
timing_rows before
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_before >= $::env(ECO_SETUP_MARGIN) && $hold_before >= $::env(ECO_HOLD_MARGIN)} {
    utl::info FLW 966 "No timing miss, the routed database is kept as it is."
    write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
    exit
}

# REPAIR
# Cells are remembered by name and master, so that afterwards only new and
# resized cells move, and each routed net by its pins, so that only nets
# whose pins changed or moved are routed again.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc routed_signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        lappend nets $net
    }
    return $nets
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [routed_signal_nets $block] {
    dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental -allow_congestion
# Scan flops may be sized and change their Vt in the setup repair, as in
# the top's tree stage (top_cts_repair.tcl gives the reason).
set scan_flops [get_lib_cells */SDFH*]
unset_dont_use $scan_flops
# On top r25's routed database the setup repair stopped the stage with
# RSZ-0074 (a fanout net whose incremental global route reached 1 of its 24
# pins) once its main loop had ended, after 1,811 moves that were nearly all
# resizes, both with and without rebuffering. Buffer removal and the last
# gasp phase are left out as well, since which step stopped it is not known,
# and the repair only sizes and swaps pins.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose
set_dont_use $scan_flops
set hold_cells [get_lib_cells [lmap cell $::env(HOLD_BUFFER_CELLS) {string cat */ $cell}]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# HOLD LEFTOVERS
# The hold repair gives up on some endpoints (RSZ-0064): top r18's tree stage
# kept two shift paths through the decision stores' select copies at -6.2
# and -0.6 ps at FF through three rounds. Each endpoint still under the
# margin gets a hold buffer of its own in front of its pin, while its setup
# slack leaves room for one, for at most four rounds.
set hold_cell [lindex [get_lib_cells */$::env(ECO_LEFTOVER_CELL)] 0]
set leftovers 0
for {set round 1} {$round <= 4} {incr round} {
    # A pin's setup slack is read only once every path end is read, since
    # the query frees the path ends (reading one afterwards crashes).
    set ends [lmap end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max [expr {$::env(ECO_HOLD_MARGIN) - 0.001}]] {get_property $end endpoint}]
    # Output ports are left to the hold repair, since a port takes no buffer
    # in front of itself.
    set pins {}
    foreach pin $ends {
        if {[$pin is_top_level_port]} {
            continue
        }
        set setup [get_property $pin slack_max]
        if {[string is double -strict $setup] && $setup > $::env(ECO_SETUP_MARGIN) + 40} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        break
    }
    foreach pin $pins {
        incr leftovers
        insert_buffer -buffer_cell $hold_cell -load_pins $pin \
            -buffer_name eco_hold_$leftovers -net_name eco_hold_net_$leftovers
    }
    utl::info FLW 963 "Hold leftovers, round $round: [llength $pins] endpoints under the margin took a hold buffer each."
}
set_dont_use $hold_cells

# PLACEMENT
# Unchanged cells are locked while the new ones are legalized.
set locked {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES
# ECO_WIRES = changed routes again only the nets whose pins changed or moved,
# among the kept wires of the others; all routes every signal net again. On
# the tile the repair had already taken the wires off every net that it
# changed, so the loop is a guard for nets whose cells moved.
set destroyed 0
foreach net [routed_signal_nets $block] {
    set name [$net getName]
    if {$::env(ECO_WIRES) eq "changed" && [dict exists $pins_before $name] \
            && [dict get $pins_before $name] eq [net_pins $net]} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
utl::info FLW 967 "$changed new or resized cells; $destroyed wires taken off here, $unrouted signal nets to route ($::env(ECO_WIRES))."

global_route -end_incremental -allow_congestion

# RESULT
# The detailed route of the changed nets is a stage of its own
# (eco_route.sh), which starts again from this database when the router
# stops.
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
