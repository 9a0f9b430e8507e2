# LIBRARIES AND DESIGN
# Slow corner only, with the SRAMs' typical views and the tile's slow view.
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach library [glob $libraries/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] {
        read_liberty $library
    }
}
foreach library $::env(REPORT_LIBS) {
    read_liberty $library
}

read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# TIMING
set summary [open timing.rpt w]
puts $summary "Slow corner, ideal clocks, placement parasitics"
puts $summary [format "WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

set registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
foreach {title selection} [list "Worst paths" {} "Worst paths between registers" $registers] {
    puts $summary ""
    puts $summary $title
    puts $summary [format "%8s  %-64s  %s" slack startpoint endpoint]
    foreach path [lrange [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack {*}$selection] 0 9] {
        puts $summary [format "%8.1f  %-64s  %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $summary

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > paths.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 {*}$registers >> paths.rpt

# FAILING ENDPOINTS BY UNIT
proc unit_of {name} {
    if {[regexp {^(g_column\[\d+\]\.u_column/u_\w+|g_column\[\d+\]\.u_column|g_tile\[\d+\]\.u_store|u_canceller/u_tap\d|u_\w+)/} $name -> unit]} {
        return $unit
    }
    return "(top)"
}

set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set unit [unit_of [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {![dict exists $failing $unit]} {
        dict set failing $unit [list 0 $slack 0.0]
    }
    lassign [dict get $failing $unit] count worst total
    dict set failing $unit [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}
set unit_slack [open unit_slack.rpt w]
puts $unit_slack [format "%-34s %9s %9s %12s" unit endpoints worst_ps tns_ps]
foreach unit [lsort -dictionary [dict keys $failing]] {
    lassign [dict get $failing $unit] count worst total
    puts $unit_slack [format "%-34s %9d %9.1f %12.1f" $unit $count $worst $total]
}
close $unit_slack

# AREA
# The top's own cells are every standard cell, taps and endcaps aside.
# Utilization counts all standard cells over the rows, which the macros and
# their halos have already cut.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set own_cells 0
set classes [dict create]
set flavours [dict create R 0 L 0 SL 0]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        set macro_area [expr {$macro_area + [ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
        dict incr classes "macro $name"
        continue
    }
    set cell_area [expr {$cell_area + $area}]

    switch -glob $name {
        TAPCELL*   { set class "tap and endcap" }
        SDFH*      { set class "scan flop" }
        DFF*       { set class "flop" }
        ICG*       { set class "clock gate" }
        BUF* - HB* { set class "buffer" }
        INV*       { set class "inverter" }
        TIE*       { set class "tie" }
        default    { set class "logic" }
    }
    dict incr classes $class

    if {$class ne "tap and endcap"} {
        incr own_cells
        regexp {_ASAP7_75t_(\w+)$} $name -> suffix
        dict incr flavours $suffix
    }
}

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set area_report [open cells.rpt w]
puts $area_report [format "Core area        %9.1f um2" $core_area]
puts $area_report [format "Macro area       %9.1f um2 (inside the core)" $macro_area]
puts $area_report [format "Cell area        %9.1f um2 (taps included)" $cell_area]
puts $area_report [format "Row area         %9.1f um2" $row_area]
puts $area_report [format "Utilization      %9.1f %% of the rows" [expr {100.0 * $cell_area / $row_area}]]
puts $area_report [format "Own cells        %9d (taps and endcaps left out)" $own_cells]
puts $area_report ""
dict for {class count} $classes {
    puts $area_report [format "%-28s %9d" $class $count]
}
close $area_report

# THRESHOLD VOLTAGE MIX
set mix [open vt.rpt w]
foreach {suffix flavour} {R RVT L LVT SL SLVT} {
    set count [dict get $flavours $suffix]
    puts $mix [format "%-5s %7d  %5.1f %%" $flavour $count [expr {100.0 * $count / $own_cells}]]
}
close $mix

# UNITS
# Where the placer put each unit of the band, as the centre of its cells.
set counts [dict create]
set x_sums [dict create]
set y_sums [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set unit [unit_of [string map {\\ {}} [$inst getName]]]
    lassign [$inst getLocation] x y
    dict incr counts $unit
    dict set x_sums $unit [expr {[dict exists $x_sums $unit] ? [dict get $x_sums $unit] + $x : $x}]
    dict set y_sums $unit [expr {[dict exists $y_sums $unit] ? [dict get $y_sums $unit] + $y : $y}]
}
set unit_report [open units.rpt w]
puts $unit_report [format "%-34s %8s %9s %9s" unit cells x_um y_um]
foreach unit [lsort -dictionary [dict keys $counts]] {
    set count [dict get $counts $unit]
    puts $unit_report [format "%-34s %8d %9.1f %9.1f" $unit $count \
        [ord::dbu_to_microns [expr {[dict get $x_sums $unit] / $count}]] \
        [ord::dbu_to_microns [expr {[dict get $y_sums $unit] / $count}]]]
}
close $unit_report

# PICTURE
if {[gui::enabled]} {
    set die [$block getDieArea]
    set outline [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $corner}]
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -area $outline -width 2400 top.png

    # The cells are too small to see at this scale, so a density map shows them.
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -area $outline -width 2400 density.png
}
