# ORFS sources this inside a procedure, so what the procedures below share
# is global.
global corners tap_points delay_model sram_cell slow_cell lead_target fast_lead best_chains
set block [ord::get_db_block]
set corners [list [lindex $::env(CORNERS) 0] [lindex $::env(CORNERS) end]]
set sram_cell [[ord::get_db] findMaster $::env(TOP_SRAM_CLOCK_CELL)]
set slow_cell [[ord::get_db] findMaster $::env(TOP_SRAM_SLOW_CELL)]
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

proc register_means {pins} {
    set latencies [dict create]
    foreach pin $pins {
        foreach corner $::corners {
            set latency [sram_latency $pin $corner]
            if {$latency ne ""} {
                dict lappend latencies $corner $latency
            }
        }
    }
    return [dict map {corner values} $latencies {mean $values}]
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
    set registers {}
    foreach register [concat \
            [get_fanin -to $inputs -startpoints_only -flat -only_cells] \
            [get_fanout -from $outputs -endpoints_only -flat -only_cells]] {
        set register_name [get_full_name $register]
        if {[dict exists $register_clock_pins $register_name]} {
            lappend registers [dict get $register_clock_pins $register_name]
        }
    }
    set means [register_means $registers]
    if {[dict size $means] != [llength $corners]} {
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
        registers $registers count [llength $registers] means $means]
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

# Expected delay of a chain at one corner: a fixed part for its two ends,
# its buffers, its wire and its slow buffers.
proc chain_delay {corner buffers distance {slowed 0}} {
    lassign [dict get $::delay_model $corner] fixed per_buffer per_micron per_slow
    return [expr {$fixed + $per_buffer * $buffers + $per_micron * $distance + $per_slow * $slowed}]
}

# Buffers and slow buffers that make up a given delay at the slow corner. A
# slow buffer adds its delay mostly there, so of the sizes within 3 ps of the
# nearest the one with the least delay at the fast corner is taken: in top
# r17 three chains of 9 to 12 buffers from the tiles' trunk led by half as
# much at FF as at SS, under the fast floor.
proc chain_size {delay least} {
    lassign $::corners slow fast
    set per_buffer [lindex [dict get $::delay_model $slow] 1]
    set per_slow [lindex [dict get $::delay_model $slow] 3]
    set per_buffer_fast [lindex [dict get $::delay_model $fast] 1]
    set per_slow_fast [lindex [dict get $::delay_model $fast] 3]
    set most [expr {max($least, int(ceil($delay / $per_buffer)))}]
    set sizes {}
    for {set buffers $least} {$buffers <= $most} {incr buffers} {
        for {set slowed 0} {$slowed <= $buffers} {incr slowed} {
            lappend sizes [list [expr {abs($buffers * $per_buffer + $slowed * $per_slow - $delay)}] \
                [expr {$buffers * $per_buffer_fast + $slowed * $per_slow_fast}] $buffers $slowed]
        }
    }
    set nearest [lindex [lsort -real -index 0 $sizes] 0 0]
    set close {}
    foreach size $sizes {
        if {[lindex $size 0] <= $nearest + 3.0} {
            lappend close $size
        }
    }
    return [lrange [lindex [lsort -real -index 1 $close] 0] 2 3]
}

proc tap_distance {sram tap} {
    return [ord::dbu_to_microns [expr {abs([dict get $tap x] - [dict get $sram x]) \
        + abs([dict get $tap y] - [dict get $sram y])}]]
}

# Fewest buffers on a chain: one beside the tap and one for each
# TOP_SRAM_STEP of wire after it.
proc least_buffers {distance} {
    return [expr {1 + int(ceil($distance / $::env(TOP_SRAM_STEP)))}]
}

# The chain that brings an SRAM nearest its lead from a tap: the fewest
# buffers for its wire, more to take up the rest of the distance in latency,
# and slow buffers for what is left of a buffer's delay. Returns the counts
# and how far the leads miss, the slow lead from its target and the fast one
# below its floor, with a picosecond for each buffer and a fiftieth for each
# micron of wire.
proc chain_cost {sram tap lead_target fast_lead} {
    set distance [tap_distance $sram $tap]
    lassign $::corners slow fast
    set needed [expr {[dict get $sram means $slow] - $lead_target - [dict get $tap latency $slow] \
        - [dict get $sram offset $slow] - [chain_delay $slow 0 $distance]}]
    lassign [chain_size $needed [least_buffers $distance]] buffers slowed
    foreach corner $::corners {
        set lead($corner) [expr {[dict get $sram means $corner] - [dict get $tap latency $corner] \
            - [chain_delay $corner $buffers $distance $slowed] - [dict get $sram offset $corner]}]
    }
    return [list $buffers $slowed [expr {abs($lead($slow) - $lead_target) + max(0.0, $fast_lead - $lead($fast)) \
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
                lassign [chain_cost $sram $tap $lead_target $fast_lead] buffers slowed cost
                lappend pairs [list $cost $index $buffers $slowed $tap]
            }
        }
    }
    set taken {}
    set done {}
    foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair cost index buffers slowed tap
        set net_name [[dict get $tap net] getName]
        if {[dict exists $done $index] || [dict exists $taken $net_name]} {
            continue
        }
        dict set taken $net_name 1
        dict set done $index 1
        lset srams $index [dict replace [lindex $srams $index] tap $tap buffers $buffers slowed $slowed]
    }
    for {set index 0} {$index < [llength $srams]} {incr index} {
        if {![dict exists $done $index]} {
            utl::error FLW 943 "No free clock tree net lies within $::env(TOP_SRAM_REACH) um of SRAM [dict get [lindex $srams $index] name]."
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
    set count [expr {[dict get $sram buffers] - 1}]
    set first_slow [expr {[dict get $sram buffers] - [dict get $sram slowed]}]
    set cells {}
    for {set i 0} {$i < [dict get $sram buffers]} {incr i} {
        lappend cells [expr {$i < $first_slow ? $::sram_cell : $::slow_cell}]
    }
    set net [add_buffer [lindex $cells 0] sram $x $y [dict get $tap net]]
    set chain [list clkbuf_sram_$::tree_buffers]
    set dx [expr {[dict get $sram x] - $x}]
    set dy [expr {[dict get $sram y] - $y}]
    set length [expr {abs($dx) + abs($dy)}]
    for {set i 1} {$i <= $count} {incr i} {
        set along [expr {double($length) * $i / $count}]
        if {$along <= abs($dx)} {
            set point [list [expr {$x + ($dx < 0 ? -$along : $along)}] $y]
        } else {
            set rest [expr {$along - abs($dx)}]
            set point [list [expr {$x + $dx}] [expr {$y + ($dy < 0 ? -$rest : $rest)}]]
        }
        set net [add_buffer [lindex $cells $i] sram {*}$point $net]
        lappend chain clkbuf_sram_$::tree_buffers
    }
    [dict get $sram iterm] connect $net
    return [dict replace $sram chain $chain]
}

# SRAM BUFFERS
# The first round takes a chain at TOP_SRAM_CHAIN_DELAY for its ends and
# TOP_SRAM_BUFFER_DELAY a buffer at the slow corner, 0.55 and 0.58 of them at
# the fast, and the wire at 0.3 and 0.2 ps a micron. Later rounds fit these
# to the chains built and mend the leads that still miss. A slow buffer adds
# TOP_SRAM_SLOW_DELAY at the slow corner and a third of it at the fast, in
# every round.
set fixed $::env(TOP_SRAM_CHAIN_DELAY)
set per_buffer $::env(TOP_SRAM_BUFFER_DELAY)
set per_slow $::env(TOP_SRAM_SLOW_DELAY)
set delay_model [dict create [lindex $corners 0] [list $fixed $per_buffer 0.3 $per_slow] \
    [lindex $corners 1] [list [expr {0.55 * $fixed}] [expr {0.58 * $per_buffer}] 0.2 [expr {$per_slow / 3.0}]]]
set taps [tap_latencies]
set srams [lmap sram $srams {dict replace $sram offset [dict create [lindex $corners 0] 0.0 [lindex $corners 1] 0.0]}]
set srams [assign_taps $srams $taps $lead_target $fast_lead]
set srams [lmap sram $srams {hang_chain $sram}]

# Measured leads and delays of the chains. The registers' means are read
# again each time, since the chains' first buffers load the tree they hang on.
proc measure_srams {srams} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set measured {}
    foreach sram $srams {
        dict set sram means [register_means [dict get $sram registers]]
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

# Least squares fixed delay, delay of a buffer and of a micron of wire at one
# corner, from the normal equations. Without the fixed part the short chains
# came out 15 to 25 ps late against the long ones (top r10).
proc fit_delay {srams corner} {
    set per_slow [lindex [dict get $::delay_model $corner] 3]
    set samples {}
    foreach sram $srams {
        lappend samples [list 1.0 [llength [dict get $sram chain]] [dict get $sram distance] \
            [expr {[dict get $sram delay $corner] - [dict get $sram slowed] * $per_slow}]]
    }
    set matrix {}
    for {set i 0} {$i < 3} {incr i} {
        set row {}
        for {set j 0} {$j < 4} {incr j} {
            set sum 0.0
            foreach sample $samples {
                set sum [expr {$sum + [lindex $sample $i] * [lindex $sample $j]}]
            }
            lappend row $sum
        }
        lappend matrix $row
    }
    for {set i 0} {$i < 3} {incr i} {
        if {abs([lindex $matrix $i $i]) < 1e-6} {
            return [dict get $::delay_model $corner]
        }
        for {set k [expr {$i + 1}]} {$k < 3} {incr k} {
            set factor [expr {[lindex $matrix $k $i] / [lindex $matrix $i $i]}]
            for {set j $i} {$j < 4} {incr j} {
                lset matrix $k $j [expr {[lindex $matrix $k $j] - $factor * [lindex $matrix $i $j]}]
            }
        }
    }
    set solution {0.0 0.0 0.0}
    for {set i 2} {$i >= 0} {incr i -1} {
        set sum [lindex $matrix $i 3]
        for {set j [expr {$i + 1}]} {$j < 3} {incr j} {
            set sum [expr {$sum - [lindex $matrix $i $j] * [lindex $solution $j]}]
        }
        lset solution $i [expr {$sum / [lindex $matrix $i $i]}]
    }
    return [list {*}$solution $per_slow]
}

# How far a pin's measured leads miss, the slow one from its target and the
# fast one below its floor. Each pin's best chain so far is kept.
proc lead_miss {sram} {
    lassign $::corners slow fast
    return [expr {abs([dict get $sram lead $slow] - $::lead_target) + max(0.0, $::fast_lead - [dict get $sram lead $fast])}]
}

set best_chains [dict create]
proc keep_best {srams} {
    foreach sram $srams {
        set name [dict get $sram name]
        set miss [lead_miss $sram]
        if {![dict exists $::best_chains $name] || $miss < [dict get $::best_chains $name miss]} {
            dict set ::best_chains $name [dict create miss $miss tap [dict get $sram tap] \
                buffers [llength [dict get $sram chain]] slowed [dict get $sram slowed]]
        }
    }
}

set tolerance $::env(TOP_SRAM_LEAD_TOLERANCE)
set moved 0
for {set round 1} {$round <= 4} {incr round} {
    set srams [measure_srams $srams]
    keep_best $srams
    set fitted [dict create]
    foreach corner $corners {
        dict set fitted $corner [fit_delay $srams $corner]
    }
    set delay_model $fitted
    set misses {}
    set kept {}
    foreach sram $srams {
        set offsets [dict create]
        foreach corner $corners {
            dict set offsets $corner [expr {[dict get $sram delay $corner] \
                - [chain_delay $corner [llength [dict get $sram chain]] [dict get $sram distance] [dict get $sram slowed]]}]
        }
        set sram [dict replace $sram offset $offsets]
        lassign $corners slow fast
        if {abs([dict get $sram lead $slow] - $lead_target) > $tolerance || [dict get $sram lead $fast] < $fast_lead} {
            lappend misses $sram
        } else {
            lappend kept $sram
        }
    }
    utl::info FLW 954 [format "SRAM round %d: %d of %d leads miss; %.1f ps + %.1f ps a buffer + %.3f ps/um slow, %.1f + %.1f + %.3f fast." \
        $round [llength $misses] [llength $srams] {*}[lrange [dict get $delay_model $slow] 0 2] {*}[lrange [dict get $delay_model $fast] 0 2]]
    if {![llength $misses]} {
        break
    }

    # A miss takes buffers or slow buffers on or off its chain where that
    # brings both leads in, and otherwise chooses a tap again, its own among
    # the free ones.
    set again {}
    foreach sram $misses {
        set buffers [llength [dict get $sram chain]]
        set slowed [dict get $sram slowed]
        set delay [expr {[chain_delay $slow $buffers 0 $slowed] - [chain_delay $slow 0 0] + [dict get $sram lead $slow] - $lead_target}]
        lassign [chain_size $delay [least_buffers [dict get $sram distance]]] new_buffers new_slowed
        foreach corner $corners {
            set lead_after($corner) [expr {[dict get $sram lead $corner] + [chain_delay $corner $buffers 0 $slowed] \
                - [chain_delay $corner $new_buffers 0 $new_slowed]}]
        }
        if {($new_buffers != $buffers || $new_slowed != $slowed)
                && abs($lead_after($slow) - $lead_target) <= $tolerance && $lead_after($fast) >= $fast_lead} {
            lappend kept [hang_chain [dict replace $sram buffers $new_buffers slowed $new_slowed]]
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
keep_best $srams

# BEST CHAINS
# A miss that takes another tap can come out worse than before: on top r17's
# placement, column 3's macro 1 ended on a late tap at 22.4 ps at SS and 14.9
# ps at FF. A pin whose chain measured better in an earlier round goes back to
# it, where that chain's tap net carries no other SRAM chain.
set restored 0
set held [lmap sram $srams {[dict get $sram tap net] getName}]
set srams [lmap sram $srams {
    set best [dict get $best_chains [dict get $sram name]]
    set best_net [[dict get $best tap net] getName]
    if {[lead_miss $sram] > [dict get $best miss] + 1.0
            && ($best_net eq [[dict get $sram tap net] getName] || $best_net ni $held)} {
        lappend held $best_net
        incr restored
        hang_chain [dict replace $sram tap [dict get $best tap] buffers [dict get $best buffers] \
            slowed [dict get $best slowed]]
    } else {
        set sram
    }
}]
if {$restored} {
    set srams [measure_srams $srams]
    utl::info FLW 942 "$restored SRAM clock pins went back to the chain that measured best."
}

# REPORT
set report [open $::env(REPORTS_DIR)/sram_clocks.rpt w]
puts $report [format "%-48s %-5s %9s %8s %8s %9s %8s %6s %7s %4s %s" sram pin registers clock lead "fast lead" slew wire buffers slow tap]
puts $report "(ps and um: mean latency of the SRAM's registers less its clock pin's, at the slow corner and the fast)"
lassign $corners slow fast
foreach sram [lsort -command {apply {{a b} {string compare [dict get $a name] [dict get $b name]}}} $srams] {
    puts $report [format "%-48s %-5s %9d %8.1f %8.1f %9.1f %8.1f %6.0f %7d %4d %s" [dict get $sram name] [dict get $sram pin] \
        [dict get $sram count] [dict get $sram latency $slow] [dict get $sram lead $slow] [dict get $sram lead $fast] \
        [dict get $sram slew] [dict get $sram distance] [llength [dict get $sram chain]] [dict get $sram slowed] \
        [[dict get $sram tap net] getName]]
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
