# SCAN CHAINS IN CLOCK ORDER
# The chains are stitched by place before the tree (scan_stitch.tcl), so a
# chain passes from one clock leaf to another wherever its flops do. A link
# between two leaves sees the skew between them and the derates of their
# clock paths below the point they share, and the hold repair pays for it:
# on top r20's global route 11,106 of 30,505 links between leaves carried a
# hold buffer, against 93 of 8,603 links inside one leaf, which made 11,398
# of the top's 12,385 hold buffers. They packed the middle of column 2 to
# 93% of its rows, where the detailed route's violations then gathered.
#
# Here, once the tree stands and before any repair, each chain keeps its
# flops, its first and its last flop (and so its ports), and is stitched
# again leaf by leaf: the leaves in the order in which the old chain first
# reached them, and in a leaf each next flop the one nearest to the flop
# before it. A chain is followed from each flop's QN to the SI that it
# feeds, through buffers.
set block [ord::get_db_block]

proc scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# The scan flops whose SI NET feeds, through buffers.
proc si_loads {net} {
    set flops {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[scan_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend flops $inst
                }
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $flops
}

# CHAINS
set chains {}
set linked 0
for {set port 0} {[set bterm [$block findBTerm "scan_in\[$port\]"]] ne "NULL"} {incr port} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set first [si_loads $net]
    if {[llength $first] != 1} {
        # The tiles' chains pass through the top's ports only.
        continue
    }
    set chain [lindex $first 0]
    set seen [dict create [[lindex $first 0] getName] 1]
    while {1} {
        set qn [[lindex $chain end] findITerm QN]
        set next [si_loads [$qn getNet]]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] != 1 || [dict exists $seen [[lindex $next 0] getName]]} {
            utl::error FLW 938 "Chain of scan_in\[$port\] forks or loops after [[lindex $chain end] getName]."
        }
        dict set seen [[lindex $next 0] getName] 1
        lappend chain [lindex $next 0]
    }
    lappend chains $port $chain
    incr linked [llength $chain]
}

# NEW ORDER AND STITCH
set changes 0
set left_nets {}
set leaf_steps_before 0
set leaf_steps_after 0
proc leaf {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Orders FLOPS (already grouped by leaf) so that in each leaf's run every next
# flop is the one nearest to the flop before it, starting from START.
proc nearest_order {start flops} {
    set result {}
    set prev $start
    set i 0
    while {$i < [llength $flops]} {
        set name [leaf [lindex $flops $i]]
        set j $i
        while {$j < [llength $flops] && [leaf [lindex $flops $j]] eq $name} {
            incr j
        }
        set run [lrange $flops $i [expr {$j - 1}]]
        while {[llength $run]} {
            lassign [centre $prev] px py
            set best 0
            set best_d {}
            for {set k 0} {$k < [llength $run]} {incr k} {
                lassign [centre [lindex $run $k]] x y
                set d [expr {abs($x - $px) + abs($y - $py)}]
                if {$best_d eq "" || $d < $best_d} {
                    set best $k
                    set best_d $d
                }
            }
            set prev [lindex $run $best]
            lappend result $prev
            set run [lreplace $run $best $best]
        }
        set i $j
    }
    return $result
}
foreach {port chain} $chains {
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set middle [lrange $chain 1 end-1]
    set leaves {}
    foreach inst $middle {
        dict lappend leaves [leaf $inst] $inst
    }
    # The first flop's leaf opens the middle and the last flop's closes it.
    set order {}
    set first_leaf [leaf $first]
    set last_leaf [leaf $last]
    if {[dict exists $leaves $first_leaf]} {
        set order [dict get $leaves $first_leaf]
    }
    dict for {name insts} $leaves {
        if {$name ne $first_leaf && $name ne $last_leaf} {
            lappend order {*}$insts
        }
    }
    if {$last_leaf ne $first_leaf && [dict exists $leaves $last_leaf]} {
        lappend order {*}[dict get $leaves $last_leaf]
    }
    # In a leaf, each next flop is the nearest to the one before it.
    set order [nearest_order $first $order]
    set new [list $first {*}$order $last]
    if {[llength $new] != [llength $chain]} {
        utl::error FLW 939 "Chain of scan_in\[$port\]: [llength $new] flops after the new order, [llength $chain] before."
    }
    for {set i 1} {$i < [llength $chain]} {incr i} {
        incr leaf_steps_before [expr {[leaf [lindex $chain $i]] ne [leaf [lindex $chain [expr {$i - 1}]]]}]
        incr leaf_steps_after [expr {[leaf [lindex $new $i]] ne [leaf [lindex $new [expr {$i - 1}]]]}]
    }
    # Each flop after the first takes its SI from its new predecessor's QN.
    for {set i 1} {$i < [llength $new] - 1} {incr i} {
        set inst [lindex $new $i]
        set prev [lindex $new [expr {$i - 1}]]
        set si [$inst findITerm SI]
        set qn_net [[$prev findITerm QN] getNet]
        if {[$si getNet] ne $qn_net} {
            lappend left_nets [[$si getNet] getName]
            $si disconnect
            $si connect $qn_net
            incr changes
        }
    }
    # The last flop's SI too, since its predecessor may have changed.
    set si [$last findITerm SI]
    set qn_net [[[lindex $new end-1] findITerm QN] getNet]
    if {[$si getNet] ne $qn_net} {
        lappend left_nets [[$si getNet] getName]
        $si disconnect
        $si connect $qn_net
        incr changes
    }
}

# Buffers that fed only the moved SI pins now drive nothing: each is
# removed, and then the buffer before it if that one is left without loads
# too. Only nets that lost an SI pin here are looked at, so the tree's
# dummy loads, whose outputs were never connected, stay. Nets are held by
# name, since one may be listed twice and be gone by the second time.
set removed 0
while {[llength $left_nets]} {
    set left_nets [lassign $left_nets name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
        continue
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend left_nets [[$iterm getNet] getName]
        }
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    incr removed
}
utl::info FLW 940 "Scan chains in clock order: [expr {[llength $chains] / 2}] chains, $linked flops, $changes SI pins moved, leaf changes along the chains $leaf_steps_before before and $leaf_steps_after after, $removed buffers left without loads removed."
