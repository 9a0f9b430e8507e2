# ORFS sources this inside a procedure, so what the procedures below share
# is global.
global trunk_step column_edges tree_buffers band_y
set block [ord::get_db_block]
set db [ord::get_db]

# CELLS
# The tiles' trunk sets the latency of every register, since the band is
# padded to the tiles' arrival plus their insertion delay, so it takes the
# fastest buffers. It has about ten.
set trunk_cell [$db findMaster $::env(TOP_TREE_TRUNK_CELL)]
set tile_cell  [$db findMaster $::env(TOP_TREE_TILE_CELL)]
set trunk_step [ord::microns_to_dbu $::env(TOP_TREE_STEP)]

set ::tree_buffers 0
proc add_buffer {master kind x y input_net} {
    set name clkbuf_${kind}_[incr ::tree_buffers]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set output_net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $output_net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output_net
        }
    }
    return $output_net
}

# Buffers at equal steps along a path of corners, the last at its end and
# none at its start, where the driver stands. Returns the net of the last.
proc add_chain {master kind input_net points} {
    set net $input_net
    lassign [lindex $points 0] x y
    foreach point [lrange $points 1 end] {
        lassign $point next_x next_y
        set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
        set count [expr {int(ceil(double($length) / $::trunk_step))}]
        for {set i 1} {$i <= $count} {incr i} {
            set net [add_buffer $master $kind [expr {$x + ($next_x - $x) * $i / $count}] \
                [expr {$y + ($next_y - $y) * $i / $count}] $net]
        }
        lassign $point x y
    }
    return $net
}

proc center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SINKS
# Everything still on the port's net once the SRAMs are off: the tiles' clock
# pins, the clock gates and the free registers.
set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]]
set clock_net [$clock_port getNet]
set port_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

set tile_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend tile_pins $iterm
        continue
    }
    set gate 0
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set pin [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
            if {$pin ne "" && $pin ne "NULL" && [sta::is_clock $pin]} {
                set gate 1
            }
        }
    }
    if {$gate} {
        lappend gate_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
utl::info FLW 950 "clk: [llength $tile_pins] tile pins, [llength $gate_pins] clock gates,\
 [llength $register_pins] free registers."

# FLOORPLAN
# The band lies between the two tile rows, its columns under the tile pairs.
# Its ends reach from the die's edges to the column stores' macros, which are
# the macros of a kind found in every column.
set die [$block getDieArea]
set tile_columns {}
set north_edge [$die yMax]
set south_edge [$die yMin]
set band_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach iterm $tile_pins {
    set box [[$iterm getInst] getBBox]
    dict set tile_columns [$box xMin] [$box xMax]
    if {[$box yMin] > $band_y} {
        set north_edge [expr {min($north_edge, [$box yMin])}]
    } else {
        set south_edge [expr {max($south_edge, [$box yMax])}]
    }
}
set band_y [expr {($north_edge + $south_edge) / 2}]
set column_edges [lsort -integer -index 0 [lmap x [dict keys $tile_columns] {list $x [dict get $tile_columns $x]}]]

proc column_of {x} {
    set column 0
    foreach edges [lrange $::column_edges 1 end] {
        if {$x < [lindex $edges 0] - ([lindex $edges 0] - [lindex [lindex $::column_edges $column] 1]) / 2} {
            break
        }
        incr column
    }
    return $column
}

set macro_columns {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$inst getName] in [lmap iterm $tile_pins {[$iterm getInst] getName}]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend macro_columns [$master getName] [list [column_of [$box xMin]] [$box xMin] [$box xMax]]
}
set west_end [$die xMax]
set east_end [$die xMin]
dict for {master boxes} $macro_columns {
    if {[llength [lsort -unique [lmap box $boxes {lindex $box 0}]]] == [llength $column_edges]} {
        foreach box $boxes {
            set west_end [expr {min($west_end, [lindex $box 1])}]
            set east_end [expr {max($east_end, [lindex $box 2])}]
        }
    }
}

# PORT REGISTERS
# Registers fed by the west edge's inputs, or feeding the east edge's
# outputs, get branches of their own, so that their arrivals can be held
# near the mean that the port budgets count from.
set west_ports {}
set east_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {CLOCK POWER GROUND} || [$bterm getNet] eq $clock_net} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set port [get_ports [$bterm getName]]
    if {[$box xMin] == [$die xMin] && [$bterm getIoType] eq "INPUT"} {
        lappend west_ports $port
    } elseif {[$box xMax] == [$die xMax] && [$bterm getIoType] eq "OUTPUT"} {
        lappend east_ports $port
    }
}
set port_side {}
foreach inst [get_fanout -from $west_ports -endpoints_only -flat -only_cells] {
    dict set port_side [get_full_name $inst] west_port
}
foreach inst [get_fanin -to $east_ports -startpoints_only -flat -only_cells] {
    dict set port_side [get_full_name $inst] east_port
}

# BRANCHES
# West port, west end, one a column, east end and east port, each with a tap
# for its free registers and one for its clock gates.
set branch_names {west_port west_end}
for {set column 0} {$column < [llength $column_edges]} {incr column} {
    lappend branch_names column_$column
}
lappend branch_names east_end east_port

set branch_sinks {}
foreach kind {free gated} pins [list $register_pins $gate_pins] {
    foreach iterm $pins {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        lassign [center $iterm] x y
        if {[dict exists $port_side $name]} {
            set branch [dict get $port_side $name]
        } elseif {$x < $west_end} {
            set branch west_end
        } elseif {$x > $east_end} {
            set branch east_end
        } else {
            set branch column_[column_of $x]
        }
        dict lappend branch_sinks [list $branch $kind] $iterm
    }
}

# TRUNKS
# From the pin down the middle channel to the band's centre line, and from
# there split in halves along the band until each branch has its own chain.
# The tiles' pins get a trunk of their own beside the band's, so that the
# band's pad can sit where all of its branches share it.
proc split_trunk {master kind net x y branches} {
    if {[llength $branches] == 1} {
        lassign [lindex $branches 0] name branch_x
        return [list $name [add_chain $master $kind $net [list [list $x $y] [list $branch_x $y]]]]
    }
    set branches [lsort -integer -index 1 $branches]
    set half [expr {[llength $branches] / 2}]
    set ends {}
    foreach part [list [lrange $branches 0 [expr {$half - 1}]] [lrange $branches $half end]] {
        set middle [expr {([lindex $part 0 1] + [lindex $part end 1]) / 2}]
        set part_net [add_chain $master $kind $net [list [list $x $y] [list $middle $y]]]
        lappend ends {*}[split_trunk $master $kind $part_net $middle $y $part]
    }
    return $ends
}

# One buffer at the pin drives both trunks.
set root_net [add_buffer $trunk_cell root $port_x [expr {$port_y - [ord::microns_to_dbu 2]}] $clock_net]
set channel [list [list $port_x $port_y] [list $port_x $band_y]]

# band
set band_net [add_chain $trunk_cell trunk $root_net $channel]
set branch_points {}
foreach name $branch_names {
    set xs {}
    foreach kind {free gated} {
        if {[dict exists $branch_sinks [list $name $kind]]} {
            foreach iterm [dict get $branch_sinks [list $name $kind]] {
                lappend xs [lindex [center $iterm] 0]
            }
        }
    }
    if {[llength $xs]} {
        lappend branch_points [list $name [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]]
    }
}
set branch_nets [split_trunk $trunk_cell trunk $band_net $port_x $band_y $branch_points]

# taps
set tap_nets {}
foreach {name net} $branch_nets {
    set x [lindex [lsearch -index 0 -inline $branch_points $name] 1]
    foreach kind {free gated} {
        if {![dict exists $branch_sinks [list $name $kind]]} {
            continue
        }
        set tap [add_buffer $trunk_cell tap $x $band_y $net]
        foreach iterm [dict get $branch_sinks [list $name $kind]] {
            $iterm disconnect
            $iterm connect $tap
        }
        dict set tap_nets [list $name $kind] $tap
    }
}

# SRAM feed
# The history macros west of the column stores have too few early nets in
# reach, so the west end gets a feed with a tap for each of their clock
# pins. It hangs one trunk buffer above the west end's branch, where the
# balance adds no pads, so its arrival stays near the trunk's.
set sram_cell [$db findMaster $::env(TOP_SRAM_CLOCK_CELL)]
set west_srams 0
foreach entry $::sram_pins {
    lassign $entry name pin_name
    lassign [[[$block findInst $name] findITerm $pin_name] getAvgXY] found x y
    if {$x < $west_end} {
        incr west_srams
    }
}
if {$west_srams && [dict exists $branch_nets west_end]} {
    set x [lindex [lsearch -index 0 -inline $branch_points west_end] 1]
    set feed_net [dict get $branch_nets west_end]
    foreach iterm [$feed_net getITerms] {
        if {[$iterm isOutputSignal] && [string match clkbuf_trunk_* [[$iterm getInst] getName]]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal]} {
                    set feed_net [$input getNet]
                }
            }
        }
    }
    set feed [add_buffer $trunk_cell feed $x $band_y $feed_net]
    for {set i 0} {$i < $west_srams} {incr i} {
        add_buffer $sram_cell feed $x $band_y $feed
    }
    utl::info FLW 969 "$west_srams SRAM clock pins west of the column stores have a feed of their own on [$feed_net getName]."
}

# tiles
# Chains from a root down the channel to the band, split along it, and up or
# down to each macro pin. North and south pins of a column share a pin x,
# so each pair ends on one chain that splits to the two pins. Returns each
# pin's new net by instance name.
proc pin_chains {master kind root_net x y pins} {
    set pairs {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        dict lappend pairs $pin_x [list $iterm $pin_y]
    }
    set trunk [add_chain $master $kind $root_net [list [list $x $y] [list $x $::band_y]]]
    set ends [split_trunk $master $kind $trunk $x $::band_y \
        [lmap pin_x [dict keys $pairs] {list $pin_x $pin_x}]]
    set nets {}
    foreach {pin_x net} $ends {
        foreach entry [dict get $pairs $pin_x] {
            lassign $entry iterm pin_y
            set pin_net [add_chain $master $kind $net [list [list $pin_x $::band_y] [list $pin_x $pin_y]]]
            $iterm disconnect
            $iterm connect $pin_net
            dict set nets [[$iterm getInst] getName] $pin_net
        }
    }
    return $nets
}

dict for {name net} [pin_chains $tile_cell tile $root_net $port_x $port_y $tile_pins] {
    dict set tap_nets [list tile $name] $net
}

# RING CLOCK
# The ring clock's pin also sits in the middle channel. Its tile pins get
# chains of their own from it, laid as the core clock's tile chains are, and
# its registers a tap at their centre for the tree builder. Under the stock
# tree the tile pins hung on long wires at up to 248 ps of slew at SS (top
# r9), against 60 ps at TT. The ring clock is slow, so it is not balanced.
set ring_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks ring_clk] sources] 0]]]
set ring_net [$ring_port getNet]
set ring_box [lindex [[lindex [$ring_port getBPins] 0] getBoxes] 0]
set ring_x [expr {([$ring_box xMin] + [$ring_box xMax]) / 2}]
set ring_y [expr {([$ring_box yMin] + [$ring_box yMax]) / 2}]
set ring_tile_pins {}
set ring_registers {}
foreach iterm [$ring_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ring_tile_pins $iterm
    } else {
        lappend ring_registers $iterm
    }
}
set ring_root [add_buffer $trunk_cell ring $ring_x [expr {$ring_y - [ord::microns_to_dbu 2]}] $ring_net]
pin_chains $trunk_cell ring $ring_root $ring_x $ring_y $ring_tile_pins
set ring_tap ""
if {[llength $ring_registers]} {
    set xs [lmap iterm $ring_registers {lindex [center $iterm] 0}]
    set ys [lmap iterm $ring_registers {lindex [center $iterm] 1}]
    set ring_tap [add_buffer $trunk_cell ring [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $ring_root]
    foreach iterm $ring_registers {
        $iterm disconnect
        $iterm connect $ring_tap
    }
}
utl::info FLW 964 "ring_clk: [llength $ring_tile_pins] tile pins on chains,\
 [llength $ring_registers] registers on a tap."

# LEAVES
# The tree builder buffers the taps, every gated net below them and the ring
# clock's tap, in the stage's own call. Left out, a gate's 64 registers would hang
# on the gate alone. TritonCTS splits the list on white space and looks each
# name up as it is.
set leaf_nets {}
dict for {key net} $tap_nets {
    if {[lindex $key 0] ne "tile"} {
        lappend leaf_nets [$net getName]
    }
}
foreach iterm $gate_pins {
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend leaf_nets [[$output getNet] getName]
        }
    }
}
if {$ring_tap ne ""} {
    lappend leaf_nets [$ring_tap getName]
}
set ::env(CTS_ARGS) "-clk_nets {[join $leaf_nets " "]} $::env(TOP_TREE_CTS_ARGS)"

# The balance after the tree pads these groups.
set ::clock_tree_groups [dict map {key net} $tap_nets {$net getName}]
set ::clock_tree_band_root [$band_net getName]
