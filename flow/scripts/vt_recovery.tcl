# Usage: openroad -threads 4 -exit vt_recovery.tcl with env FLOW_HOME, VT_STAGE
# (early or late), VT_ODB, VT_SDC, VT_REPORT, VT_SPEF (one file, or pairs of
# corner and file) and optionally VT_MACRO_LIBS (pairs of corner and file),
# VT_OUT_ODB, VT_SETUP_MARGIN, VT_GUARD and VT_PATH_GUARD (ps), VT_DELAY_RATIO,
# VT_BATCH, VT_PASSES, VT_POWER_SCENE, VT_CLOCK_TREE and VT_BREAK=keep_bad
# (keeps the first swap that the checks reject).

set stage $::env(VT_STAGE)
set label "vt_recovery $stage"
if {$stage ni {early late}} {
    puts "FAIL: $label: VT_STAGE must be early or late"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set margin      [setting VT_SETUP_MARGIN [dict get {early 30 late 0} $stage]]
set delay_ratio [setting VT_DELAY_RATIO 1.25]
set batch_size  [setting VT_BATCH 1000]
set tree_built  [setting VT_CLOCK_TREE [dict get {early 0 late 1} $stage]]
set break_rule  [setting VT_BREAK ""]
set spef        [setting VT_SPEF ""]
# Before the tree only SLVT moves up to LVT, which is the headroom that the
# tree and the repairs after it need under the SLVT cap. LVT to RVT waits for
# the routed database, where the wires are real: on top r16's placement
# estimate, that pass's batches of a thousand swaps moved SS TNS by 0.01 to
# 0.07 ps through cells off every failing path (slews that merge at a shared
# load, loads on a shared driver), and bisecting each such batch to single
# swaps took 100 to 180 s, which would have put hours into a placement whose
# timing the tree stage rebuilds anyway.
set passes      [setting VT_PASSES [dict get {early {1} late {1 2}} $stage]]
if {$break_rule ni {"" keep_bad}} {
    puts "FAIL: $label: unknown rule to break '$break_rule'"
    exit 1
}
if {$spef eq ""} {
    puts "FAIL: $label: VT_SPEF is needed"
    exit 1
}
if {![llength $passes] || [llength [lsearch -all -not -regexp $passes {^[12]$}]]} {
    puts "FAIL: $label: VT_PASSES must list passes 1 (SLVT to LVT) and 2 (LVT to RVT), got '$passes'"
    exit 1
}
set started [clock seconds]

# LIBRARIES
# Only the releases that the flow reads. The kit ships a second fast RVT
# SIMPLE file under the same library name.
set corners {SS FF}
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach corner $corners {
    set corner_libs($corner) {}
    foreach flavour {RVT LVT SLVT} {
        foreach library [glob $libraries/asap7sc7p5t_*_${flavour}_${corner}_nldm_2\[12\]*.lib*] {
            read_liberty $library
            lappend corner_libs($corner) $library
        }
    }
}
# Macro views as pairs of corner and file. A view with one corner only, such
# as an SRAM's typical one, may be named for both and is read once.
set read_views {}
foreach {corner library} [setting VT_MACRO_LIBS ""] {
    if {$library ni $read_views} {
        read_liberty $library
        lappend read_views $library
    }
    lappend corner_libs($corner) $library
}

# DESIGN AND PARASITICS
read_db $::env(VT_ODB)

# Both stages read their parasitics from a SPEF, before the tree the
# placement estimate written in a session of its own. replace_cell, like
# swapMaster, takes estimated parasitics off the swapped cell's nets, and
# nothing estimates them again here: on top r14's placement the stage's own
# figures read -179.5 ps (TNS -6,390 ps) at SS after its swaps, where the
# database that it wrote reads -247.2 ps (TNS -98,123 ps). Read from a SPEF,
# 5,013 swaps gave a fresh estimate's TNS to 0.01 ps.
if {[llength $spef] == 1} {
    set spef [list SS $spef FF $spef]
}
foreach {corner file} $spef {
    read_spef -name $corner $file
}

# SCENES
# One scene per mode and corner. The shift SDC is read first: its port
# references then come out as in a session of its own, and the functional
# ones differ only where the gated registers, untimed in shift, move the mean.
set modes {shift func}
set scenes {}
foreach mode $modes {
    sta::set_mode $mode
    foreach corner $corners {
        set scene ${corner}_$mode
        define_scene $scene -mode $mode -liberty $corner_libs($corner) -spef $corner
        lappend scenes $scene
    }
}

# The wire values are kept per scene, so they follow the scenes.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# read_sdc -mode does not switch to a mode that exists already, so the
# command scene is set by hand. The helper that the SDC sources remembers its
# ports with reference pins across modes, and is reset between them.
set ::clock_tree_built $tree_built
foreach mode $modes {
    set ::env(SIGNOFF_MODE) $mode
    sta::set_cmd_scene [sta::find_scene [lindex $corners 0]_$mode]
    if {[namespace exists ::clock_arrival]} {
        set ::clock_arrival::referenced {}
    }
    read_sdc $::env(VT_SDC)
}
sta::set_cmd_scene [sta::find_scene [lindex $corners 0]_func]
set loaded [clock seconds]

# FIGURES
proc figures {} {
    set result {}
    foreach name $::scenes {
        set scene [sta::find_scene $name]
        dict set result $name [list \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    return $result
}

# Worse figures than the first ones, as a list of complaints. WNS and TNS
# may not drop in any scene, nor hold WNS in the late stage. Before the tree,
# a WNS may drop while it stays at or above the floor, and hold is read on
# ideal clocks and the tree stage repairs it: judged there, a -6 ps hold
# path in shift mode rejected batch after batch of top r10's first thousand
# swaps for 0.2 ps each.
set judged [dict get {early {setup_wns setup_tns} late {setup_wns setup_tns hold_wns}} $stage]
proc worse_than_before {now} {
    set complaints {}
    foreach name $::scenes {
        foreach figure {setup_wns setup_tns hold_wns} old [dict get $::before $name] new [dict get $now $name] {
            if {$figure ni $::judged} {
                continue
            }
            # Before the tree, a scene's WNS that stays at or above the floor
            # is not held to its first value: with the SPEF's wires kept, a
            # swap moved shift mode's 3,563.750 ps to 3,563.748 ps, and the
            # bisection of such batches took 900 s a batch (top r16).
            if {$::stage eq "early" && $figure eq "setup_wns" && $new >= $::floor} {
                continue
            }
            if {$new < $old - 1e-3} {
                lappend complaints [format "%s %s %.3f -> %.3f ps" $name $figure $old $new]
            }
        }
    }
    return $complaints
}

# VT MIX
# Counted as the project's Vt mix check counts: macros, taps, fill and decap
# carry no threshold choice.
set block [ord::get_db_block]
proc vt_mix {} {
    set counts [dict create R 0 L 0 SL 0 other 0]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]
            || [string match DECAP* $name]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
            dict incr counts $suffix
        } else {
            dict incr counts other
        }
    }
    return $counts
}

# Leakage in W at one scene; the SDC gives no activity, which leakage does not need.
set power_scene [setting VT_POWER_SCENE [lindex $corners 0]_func]
proc leakage {} {
    return [lindex [sta::design_power [sta::find_scene $::power_scene]] 2]
}

set before [figures]
set mix_before [vt_mix]
set leakage_before [leakage]
set measured [clock seconds]

# CANDIDATES
# A cell may move up one flavour where the higher master has the same size and
# the same pins in the same places. Clock gates and cells that drive a clock
# net keep their flavour. Once the tree is built, registers keep theirs too:
# a higher flavour's clock pin is about 3% lighter, which moves the leaves'
# arrivals.
set twins [dict create]
set unmatched {}
proc twin {master_name} {
    if {[dict exists $::twins $master_name]} {
        return [dict get $::twins $master_name]
    }
    set twin ""
    if {[regexp {^(.*)_ASAP7_75t_(SL|L)$} $master_name -> base flavour]} {
        set higher $base[dict get {SL _ASAP7_75t_L L _ASAP7_75t_R} $flavour]
        set db [ord::get_db]
        set from [$db findMaster $master_name]
        set to [$db findMaster $higher]
        if {$to ne "NULL" && [llength [get_lib_cells -quiet */$higher]] >= [llength $::corners]
            && [footprint $from] eq [footprint $to]} {
            set twin $higher
        } else {
            lappend ::unmatched $master_name
        }
    }
    dict set ::twins $master_name $twin
    return $twin
}

proc footprint {master} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
        set box [$mterm getBBox]
        lappend shape [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return $shape
}

proc on_clock {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[sta::is_clock $pin] && ($::tree_built || [get_property $pin direction] eq "output")} {
            return 1
        }
    }
    return 0
}

# Worst setup slack through a cell in ps, over its pins other than clocks.
proc cell_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
        if {[sta::is_clock $pin]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# A swap lightens the cell's inputs, which speeds up their drivers, and slows
# its output's slew, which the paths through its loads take over where slews
# merge. Either moves paths that do not pass the cell, by a fraction of a ps,
# so cells next to paths within the guard of the floors are left alone.
proc near_critical {cell} {
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [sta::is_clock $pin]} {
            continue
        }
        set input [expr {[get_property $pin direction] eq "input"}]
        foreach other [get_pins -quiet -of_objects $net] {
            if {[$other instance] eq $cell} {
                continue
            }
            if {$input && [get_property $other direction] eq "output"} {
                if {[below [get_property $other slack_max] $::floor]
                    || [below [get_property $other slack_min] $::hold_floor]} {
                    return 1
                }
            } elseif {!$input && [get_property $other direction] eq "input"} {
                foreach load_pin [get_pins -of_objects [$other instance]] {
                    if {[get_property $load_pin direction] eq "output"
                        && [below [get_property $load_pin slack_max] $::floor]} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

# The floor works on a cell's worst slack over all scenes. In the other scenes
# the paths near their own worst setup and hold slack are kept whole: no cell
# on them or on one of their cells' nets moves.
proc protect_near_paths {} {
    set ::protected [dict create]
    foreach name $::scenes {
        foreach {side index guard} [list max 0 $::path_guard min 2 $::guard] {
            set limit [expr {[lindex [dict get $::before $name] $index] + $guard}]
            set ends [find_timing_paths -scenes $name -path_delay $side -group_path_count 500 \
                -endpoint_path_count 1 -slack_max $limit]
            foreach end $ends {
                foreach point [get_property $end points] {
                    set pin [get_property $point pin]
                    if {[$pin is_top_level_port]} {
                        continue
                    }
                    foreach other [get_pins -of_objects [$pin instance]] {
                        set net [get_nets -quiet -of_objects $other]
                        if {$net ne ""} {
                            dict set ::protected [get_full_name $net] 1
                        }
                    }
                }
            }
        }
    }
}

proc touches_protected {cell} {
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [dict exists $::protected [get_full_name $net]]} {
            return 1
        }
    }
    return 0
}

proc below {slack floor} {
    expr {[string is double -strict $slack] && $slack < $floor + $::guard}
}

# Expected loss of a swap in ps: the cell's slowest arc grown by the ratio of
# the flavours' delays.
proc swap_cost {cell} {
    set slowest 0.0
    foreach edge [join [get_timing_edges -of_objects $cell]] {
        foreach property {delay_max_rise delay_max_fall} {
            foreach value [get_property $edge $property] {
                if {[string is double -strict $value] && $value > $slowest} {
                    set slowest $value
                }
            }
        }
    }
    return [expr {($::delay_ratio - 1.0) * $slowest}]
}

proc candidates {} {
    set found {}
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {[twin $master] eq "" || [string match ICG* $master]} {
            continue
        }
        if {[[sta::sta_to_db_inst $cell] isDoNotTouch] || [on_clock $cell]} {
            continue
        }
        lappend found [list [cell_slack $cell] $cell]
    }
    return [lsort -real -decreasing -index 0 $found]
}

# SWAPS
set swaps 0
set undos 0
set kept_bad 0
set checks 0

proc swap {cells} {
    foreach cell $cells {
        set master [get_property $cell ref_name]
        dict set ::original [get_full_name $cell] $master
        replace_cell $cell [twin $master]
    }
}

proc unswap {cells} {
    foreach cell $cells {
        replace_cell $cell [dict get $::original [get_full_name $cell]]
    }
}

# Keeps what passes the figures and bisects the rest down to single swaps,
# which are undone. After a swap kept by the break every check fails, so the
# rest is undone unchecked.
proc settle {cells} {
    if {$::kept_bad} {
        unswap $cells
        return
    }
    incr ::checks
    set complaints [worse_than_before [figures]]
    if {[llength $cells] > 1 && [llength $complaints]} {
        puts "  [llength $cells] swaps worsen [join $complaints {, }]"
    }
    if {![llength $complaints]} {
        incr ::swaps [llength $cells]
        return
    }
    if {[llength $cells] == 1} {
        if {$::break_rule eq "keep_bad" && !$::kept_bad} {
            puts "Break: keeping [get_full_name [lindex $cells 0]] ([get_property [lindex $cells 0] ref_name]) against the checks"
            incr ::kept_bad
            incr ::swaps
            return
        }
        unswap $cells
        incr ::undos
        return
    }
    unswap $cells
    set half [expr {[llength $cells] / 2}]
    swap [lrange $cells 0 $half-1]
    settle [lrange $cells 0 $half-1]
    swap [lrange $cells $half end]
    settle [lrange $cells $half end]
}

# The floor keeps the margin, and in the late stage the worst setup slack of
# all scenes too, so that no swap lowers the WNS.
set floor $margin
if {$stage eq "late"} {
    set worst [tcl::mathfunc::min {*}[lmap name $scenes {lindex [dict get $before $name] 0}]]
    set floor [expr {max($floor, $worst)}]
}
set hold_floor [tcl::mathfunc::min {*}[lmap name $scenes {lindex [dict get $before $name] 2}]]
set guard [setting VT_GUARD 5]
set path_guard [setting VT_PATH_GUARD 50]

# Two passes, SLVT to LVT and LVT to RVT. Candidates go in order of slack,
# largest first, and in batches. A cell's slack is read again just before its
# batch, after the earlier batches' swaps. Cells that end under the floor are
# undone at once, and the figures then decide on the rest. A swap kept against
# the checks would fail every later batch, so the break ends the passes there.
foreach {pass from} {1 SL 2 L} {
    if {$pass ni $passes} {
        puts "Pass $pass: not run at the $stage stage (VT_PASSES $passes)"
        continue
    }
    protect_near_paths
    set list {}
    foreach entry [candidates] {
        if {[regexp "_ASAP7_75t_${from}\$" [get_property [lindex $entry 1] ref_name]]
            && [lindex $entry 0] >= $floor} {
            lappend list [lindex $entry 1]
        }
    }
    puts "Pass $pass: [llength $list] ${from}VT cells with slack above $floor ps, [dict size $protected] nets kept"
    for {set start 0} {$start < [llength $list] && !$kept_bad} {incr start $batch_size} {
        set batch {}
        foreach cell [lrange $list $start [expr {$start + $batch_size - 1}]] {
            if {[cell_slack $cell] - [swap_cost $cell] >= $floor && ![near_critical $cell]
                && ![touches_protected $cell]} {
                lappend batch $cell
            }
        }
        if {![llength $batch]} {
            continue
        }
        swap $batch
        set low {}
        foreach cell $batch {
            if {[cell_slack $cell] < $floor} {
                lappend low $cell
            }
        }
        if {[llength $low] && !($break_rule eq "keep_bad" && !$kept_bad)} {
            unswap $low
            incr undos [llength $low]
            set kept {}
            foreach cell $batch {
                if {$cell ni $low} {
                    lappend kept $cell
                }
            }
            set batch $kept
        }
        settle $batch
        puts [format "  batch %d: %d swapped, %d undone so far, %d s" [expr {$start / $batch_size + 1}] \
            $swaps $undos [expr {[clock seconds] - $started}]]
    }
}

# RESULT
if {$break_rule eq "keep_bad" && !$kept_bad} {
    puts "Break: the checks rejected no swap, so none was kept"
}
set after [figures]
set mix_after [vt_mix]
set leakage_after [leakage]
set finished [clock seconds]

if {[info exists ::env(VT_OUT_ODB)] && $::env(VT_OUT_ODB) ne ""} {
    write_db $::env(VT_OUT_ODB)
}

set complaints [worse_than_before $after]
set report [open $::env(VT_REPORT) w]
foreach channel [list stdout $report] {
    if {[llength $complaints]} {
        foreach complaint $complaints {
            puts $channel "FAIL: $label: $complaint"
        }
    } else {
        foreach name $scenes {
            puts $channel [format "PASS: %s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, none worse" \
                $label $name {*}[dict get $after $name]]
        }
    }
    puts $channel ""
    puts $channel [format "Design     %s (%s stage, passes %s, setup margin %s ps, delay ratio %s)" \
        [$block getName] $stage [join $passes {, }] $margin $delay_ratio]
    puts $channel [format "Swaps      %d kept, %d undone, %d checks of the figures" $swaps $undos $checks]
    puts $channel [format "Masters    %d with a higher twin of the same footprint, %d without: %s" \
        [llength [lsearch -all -not -exact [dict values $twins] ""]] [llength $unmatched] \
        [expr {[llength $unmatched] ? [join $unmatched {, }] : "none"}]]
    puts $channel [format "Run time   %d s loading, %d s measuring, %d s swapping" \
        [expr {$loaded - $started}] [expr {$measured - $loaded}] [expr {$finished - $measured}]]
    puts $channel ""
    puts $channel "Vt mix (taps, fill, decap and macros out)"
    puts $channel [format "%-8s %10s %8s %10s %8s" flavour before share after share]
    set total_before [tcl::mathop::+ {*}[dict values $mix_before]]
    set total_after [tcl::mathop::+ {*}[dict values $mix_after]]
    foreach {suffix flavour} {R RVT L LVT SL SLVT other other} {
        set old [dict get $mix_before $suffix]
        set new [dict get $mix_after $suffix]
        puts $channel [format "%-8s %10d %7.1f%% %10d %7.1f%%" $flavour \
            $old [expr {100.0 * $old / max($total_before, 1)}] $new [expr {100.0 * $new / max($total_after, 1)}]]
    }
    puts $channel [format "%-8s %10d %8s %10d" total $total_before "" $total_after]
    puts $channel ""
    puts $channel "Timing in ps (propagated clocks: $tree_built)"
    puts $channel [format "%-10s %12s %12s %12s %12s %12s %12s" scene "setup WNS" "" "setup TNS" "" "hold WNS" ""]
    puts $channel [format "%-10s %12s %12s %12s %12s %12s %12s" "" before after before after before after]
    foreach name $scenes {
        set row {}
        foreach old [dict get $before $name] new [dict get $after $name] {
            lappend row $old $new
        }
        puts $channel [format "%-10s %12.1f %12.1f %12.1f %12.1f %12.1f %12.1f" $name {*}$row]
    }
    puts $channel ""
    if {$leakage_before ne "" && $leakage_before > 0} {
        puts $channel [format "Leakage at %s: %.4g W before, %.4g W after (%.1f%% less)" $power_scene \
            $leakage_before $leakage_after [expr {100.0 * (1.0 - $leakage_after / $leakage_before)}]]
    } else {
        puts $channel "Leakage at $power_scene: not measured"
    }
}
close $report

if {[llength $complaints]} {
    exit 1
}
