# ORFS sources this inside a procedure, so what the procedures below share
# is global.
global corners tap_points delay_model sram_cell
set block [ord::get_db_block]
set corners [list [lindex $::env(CORNERS) 0] [lindex $::env(CORNERS) end]]
set sram_cell [[ord::get_db] findMaster $::env(TOP_SRAM_CLOCK_CELL)]
set lead_target $::env(TOP_SRAM_LEAD)
set fast_lead $::env(TOP_SRAM_FAST_LEAD)

# Clock latency of a pin at one corner, in ps.
proc sram_latency {pin corner} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {clock corners} $found {
        if {[dict exists $corners $corner]} {
            return [expr {[dict get $corners $corner] * 1e12}]
        }
    }
    return ""
}

proc db_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

sta::worst_slack_cmd max

# REGISTERS
# Each SRAM is timed against the mean latency, at both corners, of the
# registers that drive or capture it. Macros on the same paths, such as the
# tiles, are left out.
set register_clock_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
    }
    dict set register_clock_pins [get_full_name [$pin instance]] $pin
}

set srams {}
foreach entry $::sram_pins {
    lassign $entry name pin_name net_name
    set original [$block findNet $net_name]
    if {$original eq "NULL"} {
        utl::error FLW 947 "The clock net $net_name of SRAM $name is gone after the tree."
    }
    if {![llength [$original getBTerms]]} {
        utl::error FLW 948 "The clock net $net_name of SRAM $name does not come from a clock port."
    }

    # The names hold escaped brackets, which a get_cells pattern would read.
    set inputs {}
    set outputs {}
    foreach sta_pin [get_pins -of_objects [sta::find_instance $name]] {
        switch [get_property $sta_pin direction] {
            input  { lappend inputs $sta_pin }
            output { lappend outputs $sta_pin }
        }
    }
    set latencies [dict create]
    foreach register [concat \
            [get_fanin -to $inputs -startpoints_only -flat -only_cells] \
            [get_fanout -from $outputs -endpoints_only -flat -only_cells]] {
        set register_name [get_full_name $register]
        if {![dict exists $register_clock_pins $register_name]} {
            continue
        }
        foreach corner $corners {
            set latency [sram_latency [dict get $register_clock_pins $register_name] $corner]
            if {$latency ne ""} {
                dict lappend latencies $corner $latency
            }
        }
    }
    if {[dict size $latencies] != [llength $corners]} {
        utl::error FLW 942 "SRAM $name has no clocked register on its pins."
    }
    # The chain ends 3 um outside the macro's edge nearest the pin.
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin_name]
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] found x y
    set offset [ord::microns_to_dbu 3]
    set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $offset : [$box xMax] + $offset}]
    lappend srams [dict create name $name pin $pin_name iterm $iterm original $original x $x y $y \
        count [llength [dict get $latencies [lindex $corners 0]]] \
        means [dict map {corner values} $latencies {mean $values}]]
}

# TAP POINTS
# Every net of the free tree below the SRAMs' port, found through its
# buffers, never below a clock gate: such a net carries another clock for
# the simulator and for the silicon. Nets of the pad chains are left out,
# since a pad is too weak to carry more load than it was sized for.
proc is_pad {inst} {
    return [expr {[[$inst getMaster] getName] eq $::env(TOP_TREE_PAD_CELL)}]
}

set tap_points {}
set pending [lsort -unique [lmap sram $srams {dict get $sram original}]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver ""
    set padded 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_pad $inst]} {
            set padded 1
        }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    if {$driver ne "" && !$padded} {
        set box [[$driver getInst] getBBox]
        lappend tap_points [dict create net $net pin [db_pin $driver] x [$box xMax] y [$box yMin]]
    }
}

proc tap_latencies {} {
    sta::worst_slack_cmd max
    set found {}
    foreach tap $::tap_points {
        foreach corner $::corners {
            set latency [sram_latency [dict get $tap pin] $corner]
            if {$latency eq ""} {
                break
            }
            dict set tap latency $corner $latency
        }
        if {[dict exists $tap latency] && [dict size [dict get $tap latency]] == [llength $::corners]} {
            lappend found $tap
        }
    }
    return $found
}

# Expected delay of a chain, buffers and wire, at one corner.
proc chain_delay {corner buffers distance} {
    lassign [dict get $::delay_model $corner] per_buffer per_micron
    return [expr {$per_buffer * $buffers + $per_micron * $distance}]
}

proc tap_distance {sram tap} {
    return [ord::dbu_to_microns [expr {abs([dict get $tap x] - [dict get $sram x]) \
        + abs([dict get $tap y] - [dict get $sram y])}]]
}

# The chain that brings an SRAM nearest its lead from a tap: one buffer for
# each TOP_SRAM_STEP of wire at least, more to take up the rest of the
# distance in latency. Returns the buffer count and how far the leads miss,
# the slow lead from its target and the fast one below its floor, with a
# picosecond for each buffer and a fiftieth for each micron of wire.
proc chain_cost {sram tap lead_target fast_lead} {
    set distance [tap_distance $sram $tap]
    lassign $::corners slow fast
    set needed [expr {[dict get $sram means $slow] - $lead_target - [dict get $tap latency $slow] \
        - [dict get $sram offset $slow] - [chain_delay $slow 0 $distance]}]
    set buffers [expr {max(1 + int(ceil($distance / $::env(TOP_SRAM_STEP))), \
        round($needed / [lindex [dict get $::delay_model $slow] 0]))}]
    foreach corner $::corners {
        set lead($corner) [expr {[dict get $sram means $corner] - [dict get $tap latency $corner] \
            - [chain_delay $corner $buffers $distance] - [dict get $sram offset $corner]}]
    }
    return [list $buffers [expr {abs($lead($slow) - $lead_target) + max(0.0, $fast_lead - $lead($fast)) \
        + $buffers + 0.02 * $distance}]]
}

# One tap net for each SRAM clock pin, best matches first, so that no net
# carries more than one SRAM chain. Returns the SRAMs with their taps.
proc assign_taps {srams taps lead_target fast_lead} {
    set pairs {}
    for {set index 0} {$index < [llength $srams]} {incr index} {
        set sram [lindex $srams $index]
        foreach tap $taps {
            if {[tap_distance $sram $tap] <= $::env(TOP_SRAM_REACH)} {
                lassign [chain_cost $sram $tap $lead_target $fast_lead] buffers cost
                lappend pairs [list $cost $index $buffers $tap]
            }
        }
    }
    set taken {}
    set done {}
    foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair cost index buffers tap
        set net_name [[dict get $tap net] getName]
        if {[dict exists $done $index] || [dict exists $taken $net_name]} {
            continue
        }
        dict set taken $net_name 1
        dict set done $index 1
        lset srams $index [dict replace [lindex $srams $index] tap $tap buffers $buffers]
    }
    foreach sram $srams {
        if {![dict exists $sram tap]} {
            utl::error FLW 943 "No free clock tree net lies within $::env(TOP_SRAM_REACH) um of SRAM [dict get $sram name]."
        }
    }
    return $srams
}

# A chain from the tap to the SRAM: its first buffer beside the tap's driver,
# so that the tree sees one buffer input, the rest evenly along the wire, the
# last beside the pin. The pin's 25 fF and the wire stay off the tree, and
# the chain's delay scales with the corner as the tree's does. Any change
# builds the chain again.
proc hang_chain {sram} {
    set block [ord::get_db_block]
    foreach name [expr {[dict exists $sram chain] ? [dict get $sram chain] : {}}] {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                odb::dbNet_destroy [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    set tap [dict get $sram tap]
    set x [dict get $tap x]
    set y [dict get $tap y]
    set net [add_buffer $::sram_cell sram $x $y [dict get $tap net]]
    set chain [list clkbuf_sram_$::tree_buffers]
    set dx [expr {[dict get $sram x] - $x}]
    set dy [expr {[dict get $sram y] - $y}]
    set length [expr {abs($dx) + abs($dy)}]
    set count [expr {[dict get $sram buffers] - 1}]
    for {set i 1} {$i <= $count} {incr i} {
        set along [expr {double($length) * $i / $count}]
        if {$along <= abs($dx)} {
            set point [list [expr {$x + ($dx < 0 ? -$along : $along)}] $y]
        } else {
            set rest [expr {$along - abs($dx)}]
            set point [list [expr {$x + $dx}] [expr {$y + ($dy < 0 ? -$rest : $rest)}]]
        }
        set net [add_buffer $::sram_cell sram {*}$point $net]
        lappend chain clkbuf_sram_$::tree_buffers
    }
    [dict get $sram iterm] connect $net
    return [dict replace $sram chain $chain]
}

# SRAM BUFFERS
# The first round takes each buffer of a chain at TOP_SRAM_BUFFER_DELAY at
# the slow corner and six tenths of it at the fast, and the wire at 0.5 and
# 0.3 ps a micron. Later rounds fit both to the chains built and mend the
# leads that still miss.
set per_buffer $::env(TOP_SRAM_BUFFER_DELAY)
set delay_model [dict create [lindex $corners 0] [list $per_buffer 0.5] \
    [lindex $corners 1] [list [expr {0.6 * $per_buffer}] 0.3]]
set taps [tap_latencies]
set srams [lmap sram $srams {dict replace $sram offset [dict create [lindex $corners 0] 0.0 [lindex $corners 1] 0.0]}]
set srams [assign_taps $srams $taps $lead_target $fast_lead]
set srams [lmap sram $srams {hang_chain $sram}]

# Measured leads and delays of the chains.
proc measure_srams {srams} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set measured {}
    foreach sram $srams {
        set pin [db_pin [dict get $sram iterm]]
        set tap [dict get $sram tap]
        dict set sram distance [tap_distance $sram $tap]
        foreach corner $::corners {
            set latency [sram_latency $pin $corner]
            dict set sram latency $corner $latency
            dict set sram lead $corner [expr {[dict get $sram means $corner] - $latency}]
            dict set sram delay $corner [expr {$latency - [sram_latency [dict get $tap pin] $corner]}]
        }
        dict set sram slew [get_property $pin slew_max]
        lappend measured $sram
    }
    return $measured
}

# Least squares delay of a buffer and of a micron of wire at one corner.
proc fit_delay {srams corner} {
    lassign {0.0 0.0 0.0 0.0 0.0} nn nl ll nd ld
    foreach sram $srams {
        set n [llength [dict get $sram chain]]
        set l [dict get $sram distance]
        set d [dict get $sram delay $corner]
        set nn [expr {$nn + $n * $n}]
        set nl [expr {$nl + $n * $l}]
        set ll [expr {$ll + $l * $l}]
        set nd [expr {$nd + $n * $d}]
        set ld [expr {$ld + $l * $d}]
    }
    set determinant [expr {$nn * $ll - $nl * $nl}]
    return [list [expr {($nd * $ll - $ld * $nl) / $determinant}] [expr {($ld * $nn - $nd * $nl) / $determinant}]]
}

set tolerance $::env(TOP_SRAM_LEAD_TOLERANCE)
set moved 0
for {set round 1} {$round <= 4} {incr round} {
    set srams [measure_srams $srams]
    set delay_model [dict create]
    foreach corner $corners {
        dict set delay_model $corner [fit_delay $srams $corner]
    }
    set misses {}
    set kept {}
    foreach sram $srams {
        set offsets [dict create]
        foreach corner $corners {
            dict set offsets $corner [expr {[dict get $sram delay $corner] \
                - [chain_delay $corner [llength [dict get $sram chain]] [dict get $sram distance]]}]
        }
        set sram [dict replace $sram offset $offsets]
        lassign $corners slow fast
        if {abs([dict get $sram lead $slow] - $lead_target) > $tolerance || [dict get $sram lead $fast] < $fast_lead} {
            lappend misses $sram
        } else {
            lappend kept $sram
        }
    }
    utl::info FLW 954 [format "SRAM round %d: %d of %d leads miss; %.1f ps a buffer + %.3f ps/um slow, %.1f + %.3f fast." \
        $round [llength $misses] [llength $srams] {*}[dict get $delay_model $slow] {*}[dict get $delay_model $fast]]
    if {![llength $misses]} {
        break
    }

    # A miss first takes buffers on or off its chain, a buffer for each
    # buffer's delay that the slow lead is off, and chooses another tap only
    # where the wire's own buffers are too many already.
    set again {}
    foreach sram $misses {
        set buffers [llength [dict get $sram chain]]
        set change [expr {round(([dict get $sram lead $slow] - $lead_target) / [lindex [dict get $delay_model $slow] 0])}]
        set least [expr {1 + int(ceil([dict get $sram distance] / $::env(TOP_SRAM_STEP)))}]
        if {$change == 0} {
            lappend kept $sram
        } elseif {$buffers + $change >= $least} {
            lappend kept [hang_chain [dict replace $sram buffers [expr {$buffers + $change}]]]
            incr moved
        } else {
            lappend again [dict replace $sram offset [dict create $slow 0.0 $fast 0.0]]
        }
    }
    set held [lmap sram $kept {[dict get $sram tap net] getName}]
    set free [lmap tap $taps {
        if {[[dict get $tap net] getName] in $held} continue
        set tap
    }]
    foreach sram [assign_taps $again $free $lead_target $fast_lead] {
        lappend kept [hang_chain $sram]
        incr moved
    }
    set srams $kept
}
set srams [measure_srams $srams]

# REPORT
set report [open $::env(REPORTS_DIR)/sram_clocks.rpt w]
puts $report [format "%-48s %-5s %9s %8s %8s %9s %8s %6s %7s %s" sram pin registers clock lead "fast lead" slew wire buffers tap]
puts $report "(ps and um: mean latency of the SRAM's registers less its clock pin's, at the slow corner and the fast)"
lassign $corners slow fast
foreach sram [lsort -command {apply {{a b} {string compare [dict get $a name] [dict get $b name]}}} $srams] {
    puts $report [format "%-48s %-5s %9d %8.1f %8.1f %9.1f %8.1f %6.0f %7d %s" [dict get $sram name] [dict get $sram pin] \
        [dict get $sram count] [dict get $sram latency $slow] [dict get $sram lead $slow] [dict get $sram lead $fast] \
        [dict get $sram slew] [dict get $sram distance] [llength [dict get $sram chain]] [[dict get $sram tap net] getName]]
}
close $report
foreach corner $corners {
    set leads [lsort -real [lmap sram $srams {dict get $sram lead $corner}]]
    utl::info FLW 944 [format "%d SRAM clock pins at %s on buffers of their own (%d moved after the first round),\
 leads %.1f to %.1f ps, median %.1f ps." [llength $srams] $corner $moved [lindex $leads 0] [lindex $leads end] \
        [lindex $leads [expr {[llength $leads] / 2}]]]
}

# GROUPS AFTER THE HOOKUP
# The chains load the tree by one buffer input a net, which the groups that
# the balance padded should not see.
dict for {key latency} [group_latencies] {
    utl::report [format "  %-40s %7.1f ps with the SRAMs" [join $key] $latency]
}
