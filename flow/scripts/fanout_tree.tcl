# HIGH-FANOUT NETS
# repair_design splits a net of hundreds of spread loads into a daisy chain
# of buffers with five to eight loads each. Top r8's rotation control of a
# column store (600 multiplexers) went through 50 of them, -1,722 ps. Each net
# with more than TOP_FANOUT_LIMIT loads is given a balanced tree here first:
# its loads are cut into groups by place, a buffer at each group's centre
# drives the group, and the groups' buffers are grouped again until the
# driver has at most TOP_FANOUT_LIMIT loads. repair_design then sizes the
# tree. Clock nets are left to the tree builder, and tie cells to the
# floorplan's repair.
set block [ord::get_db_block]
set fanout_limit $::env(TOP_FANOUT_LIMIT)
set fanout_buffer [[ord::get_db] findMaster $::env(TOP_FANOUT_BUFFER)]
set ::fanout_count 0

proc iterm_x {iterm} {
    set box [[$iterm getInst] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc iterm_y {iterm} {
    set box [[$iterm getInst] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cuts the loads into vertical strips by x and each strip into groups by y,
# so that every group holds at most LIMIT loads.
proc load_groups {loads limit} {
    set count [llength $loads]
    set group_count [expr {int(ceil(double($count) / $limit))}]
    set strip_count [expr {int(ceil(sqrt($group_count)))}]
    set per_strip [expr {int(ceil(double($count) / $strip_count))}]
    set by_x [lsort -command {apply {{a b} {expr {[iterm_x $a] - [iterm_x $b]}}}} $loads]
    set groups {}
    for {set first 0} {$first < $count} {incr first $per_strip} {
        set strip [lrange $by_x $first [expr {$first + $per_strip - 1}]]
        set by_y [lsort -command {apply {{a b} {expr {[iterm_y $a] - [iterm_y $b]}}}} $strip]
        for {set start 0} {$start < [llength $by_y]} {incr start $limit} {
            lappend groups [lrange $by_y $start [expr {$start + $limit - 1}]]
        }
    }
    return $groups
}

# One level of the tree: a buffer for each group, on NET's driver.
proc buffer_level {net loads limit master} {
    set block [ord::get_db_block]
    set buffers {}
    foreach group [load_groups $loads $limit] {
        set x 0
        set y 0
        foreach iterm $group {
            set x [expr {$x + [iterm_x $iterm]}]
            set y [expr {$y + [iterm_y $iterm]}]
        }
        set name fanout_[incr ::fanout_count]
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $inst setPlacementStatus PLACED
        set group_net [odb::dbNet_create $block ${name}_net]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $group_net
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                $pin connect $net
                lappend buffers $pin
            } elseif {[$pin isOutputSignal]} {
                $pin connect $group_net
            }
        }
    }
    return $buffers
}

set trees 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set loads {}
    set skip 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            set skip 1
        }
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set skip 1
        }
        lappend loads $iterm
    }
    if {$skip || [llength $loads] <= $fanout_limit} continue
    while {[llength $loads] > $fanout_limit} {
        set loads [buffer_level $net $loads $fanout_limit $fanout_buffer]
    }
    incr trees
}
utl::info FLW 961 "Built buffer trees on $trees nets with more than $fanout_limit loads ($::fanout_count buffers)."
