# Usage: openroad -exit clock_summary.tcl with env FLOW_HOME, CHECK_LEVEL, CHECK_ODB,
# CHECK_SDC, CHECK_LIMITS (the level's limits.toml), and optionally CHECK_SPEF,
# CHECK_MACRO_LIBS (pairs of corner and Liberty file) and CHECK_BREAK (spef reads
# a SPEF that is not there, skew sets a limit of 1 ps, targets sets targets of
# 100, 10 and 5 ps).

set level $::env(CHECK_LEVEL)
set corners {SS FF}
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
}

proc stop_if_failed {} {
    global failures level
    if {[llength $failures]} {
        puts "FAIL: clock_summary $level: [join $failures {; }]"
        exit 1
    }
}

# INPUTS
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
    set spef $::env(CHECK_SPEF)
}
if {[info exists ::env(CHECK_BREAK)]} {
    switch $::env(CHECK_BREAK) {
        spef { set spef [file rootname $::env(CHECK_ODB)].missing.spef }
        skew {}
        targets {}
        default { fail "unknown rule to break '$::env(CHECK_BREAK)'" }
    }
}

set macro_libs {}
if {[info exists ::env(CHECK_MACRO_LIBS)]} {
    set macro_libs $::env(CHECK_MACRO_LIBS)
}
set inputs [list $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(CHECK_LIMITS)]
foreach {corner library} $macro_libs {
    lappend inputs $library
}
if {$spef ne ""} {
    lappend inputs $spef
}
foreach file $inputs {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
stop_if_failed

# SKEW LIMITS
# Any key with skew in its name, in ns or ps by its suffix.
set skew_limits {}
set limits_file [open $::env(CHECK_LIMITS)]
foreach line [split [read $limits_file] \n] {
    if {[regexp {^\s*(\w*skew\w*)\s*=\s*([-+0-9.eE]+)} $line -> key value]} {
        set scale [expr {[string match *_ns $key] ? 1000.0 : 1.0}]
        dict set skew_limits $key [expr {$value * $scale}]
    }
}
close $limits_file
if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK) eq "skew"} {
    dict set skew_limits skew_ps 1.0
}

# LIBRARIES
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners {*}$corners
foreach corner $corners {
    foreach flavour {RVT LVT SLVT} {
        foreach library [glob $libraries/asap7sc7p5t_*_${flavour}_${corner}_nldm_2\[12\]*.lib*] {
            read_liberty -corner $corner $library
        }
    }
}
foreach {corner library} $macro_libs {
    read_liberty -corner $corner $library
}

# DESIGN AND PARASITICS
read_db $::env(CHECK_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

proc load_parasitics {spef} {
    if {$spef eq ""} {
        estimate_parasitics -placement
        return
    }
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

# The SDC takes its port references from the clock arrivals, so the wires are
# loaded ahead of it, and again after its output loads.
set ::clock_tree_built 1
if {[catch {
    load_parasitics $spef
    read_sdc $::env(CHECK_SDC)
    load_parasitics $spef
} message]} {
    fail "parasitics or SDC: $message"
}
stop_if_failed

set block [ord::get_db_block]

# UTILIZATION
# Taps count as cells, fill and decap do not.
set cell_area 0.0
set macro_area 0.0
set hold_buffers 0
set clock_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    switch -glob -- [$inst getName] {
        hold*   { incr hold_buffers }
        clkbuf* { incr clock_buffers }
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0} {
    fail "no core area outside the macros"
    set utilization 0.0
} else {
    set utilization [expr {100.0 * $cell_area / $free_area}]
}

# CLOCK ARRIVALS
# A row: clock, corner, sinks, min, mean, max and skew.
proc arrival_row {name corner times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $name $corner [llength $times] $low $mean $high [expr {$high - $low}]]
}

# Hardened blocks leave the rows, as in the stage report: a tile's clock pin
# comes early by the tile's own insertion delay, so it is no register of
# the tree (on top r25 the tiles' clk pins arrived at 408.7 ps at SS
# against the band's mean of 741.5 ps).
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set blocks [string map {\\ {}} [$inst getName]] 1
    }
}

# Adds a row a corner for the registers of BY_PIN (pin, then corner and
# seconds), or for those of them in the cells of ONLY when it is given.
proc add_rows {label by_pin {only ""}} {
    global rows corners blocks
    set arrivals {}
    dict for {pin by_corner} $by_pin {
        set cell [get_full_name [$pin instance]]
        if {[dict exists $blocks $cell]} continue
        if {$only ne "" && ![dict exists $only $cell]} continue
        dict for {corner seconds} $by_corner {
            dict lappend arrivals $corner [sta::time_sta_ui $seconds]
        }
    }
    foreach corner $corners {
        if {![dict exists $arrivals $corner]} {
            fail "no register of $label at $corner"
            continue
        }
        lappend rows [arrival_row $label $corner [dict get $arrivals $corner]]
    }
}

set latencies [::clock_arrival::latencies]
set rows {}
foreach name [lsort [lmap clock [sta::all_clocks] {get_name $clock}]] {
    if {![dict exists $latencies $name]} {
        fail "clock $name reaches no register"
        continue
    }
    add_rows $name [dict get $latencies $name]
}

# PORT REGISTERS
# The registers of clk on the ports' paths, which share the port budgets'
# reference at the mean arrival. Clock, reset and scan ports carry no budget.
set port_cells {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in.*|scan_out.*)$} $name]} continue
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -flat -only_cells]
    } else {
        set cells [get_fanin -to $port -startpoints_only -flat -only_cells]
    }
    foreach cell $cells {
        dict set port_cells [get_full_name $cell] 1
    }
}
if {[dict exists $latencies clk]} {
    add_rows clk/ports [dict get $latencies clk] $port_cells
}

# TARGETS
# From the specification's Clocking section, in ps: the mean latency of clk's
# registers at SS, every register's distance from its clock's mean, and the
# port registers' distance from their own mean, at each corner.
lassign [dict get {tile {350 47 30} top {800 47 30}} $level] latency_target spread_target port_target
if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK) eq "targets"} {
    lassign {100 10 5} latency_target spread_target port_target
}
foreach row $rows {
    lassign $row name corner count low mean high
    set off [expr {max($high - $mean, $mean - $low)}]
    set target [expr {$name eq "clk/ports" ? $port_target : $spread_target}]
    if {$off > $target} {
        fail [format "%s registers %.1f ps from their mean at %s, target %d ps" $name $off $corner $target]
    }
    if {$name eq "clk" && $corner eq "SS" && $mean > $latency_target} {
        fail [format "clk latency %.1f ps at SS, target %d ps" $mean $latency_target]
    }
}

dict for {key limit} $skew_limits {
    foreach row $rows {
        if {[lindex $row end] > $limit} {
            fail [format "%s skew %.1f ps at %s above %s = %.1f ps" [lindex $row 0] [lindex $row end] [lindex $row 1] $key $limit]
        }
    }
}
if {![llength $rows]} {
    fail "no clock arrivals"
}

# RESULT
set source [expr {$spef eq "" ? "placement estimate" : [file tail $spef]}]
if {[llength $failures]} {
    puts "FAIL: clock_summary $level: [join $failures {; }]"
} else {
    set worst [tcl::mathfunc::max {*}[lmap row $rows {lindex $row end}]]
    puts [format "PASS: clock_summary %s: utilization %.1f%%, worst skew %.1f ps, %d hold buffers" \
        $level $utilization $worst $hold_buffers]
}
puts [format "Utilization  %.1f%% (%.1f um2 of cells in %.1f um2 of core, %.1f um2 of it macros)" \
    $utilization $cell_area $core_area $macro_area]
puts "Hold buffers $hold_buffers"
puts "Tree buffers $clock_buffers[expr {$clock_buffers ? {} : { (no clock tree built)}}]"
puts "Parasitics   $source"
if {![dict size $skew_limits]} {
    puts "Skew limit   none in [file tail $::env(CHECK_LIMITS)]"
} else {
    dict for {key limit} $skew_limits {
        puts [format "Skew limit   %s = %.1f ps" $key $limit]
    }
}
puts "Register clock arrivals (ps, mean of early and late, macros and hardened blocks left out)"
puts [format "Targets      clk latency at SS %d ps, registers within %d ps of the mean, port registers within %d ps" \
    $latency_target $spread_target $port_target]
puts [format "%-9s %-6s %7s %8s %8s %8s %8s" clock corner sinks min mean max skew]
foreach row $rows {
    puts [format "%-9s %-6s %7d %8.1f %8.1f %8.1f %8.1f" {*}$row]
}

if {[llength $failures]} {
    exit 1
}
