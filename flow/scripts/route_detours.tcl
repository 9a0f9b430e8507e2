# DETOURS OF THE GLOBAL ROUTE
# A route can clear its overflow by sending nets far around a crowded place,
# and those wires then cost more than any overflow (top r18). For every
# signal and clock net with guides this counts the guides' length along
# their direction, less one routing cell a guide, and compares it with the
# half-perimeter of the net's pins. A net is a detour when its guides run
# longer than twice its half-perimeter plus 20 um. route_detours writes to
# the file it is given: the count, the excess length, the detours by the x
# of their pins' centre in 20 um bins, and the 20 longest.
#
# Sourced after the global route, or on a database that holds one.

proc route_detours {report_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        utl::error FLW 994 "The database holds no global route to measure."
    }
    set xs [$grid getGridX]
    set gcell [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set nets 0
    set detours {}
    set excess 0.0
    set bins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set guides [$net getGuides]
        if {![llength $guides]} {
            continue
        }
        incr nets
        set length 0
        foreach guide $guides {
            set box [$guide getBox]
            set span [expr {max([$box dx], [$box dy]) - $gcell}]
            if {$span > 0} {
                incr length $span
            }
        }
        set pins [$net getTermBBox]
        set hpwl [expr {[$pins dx] + [$pins dy]}]
        if {$length > 2 * $hpwl + 20 * $dbu} {
            set extra [expr {double($length - $hpwl) / $dbu}]
            set excess [expr {$excess + $extra}]
            set bin [expr {int(([$pins xMin] + [$pins xMax]) / 2.0 / $dbu / 20) * 20}]
            dict incr bins $bin
            lappend detours [list $extra [$net getName] [expr {double($hpwl) / $dbu}] \
                [expr {double($length) / $dbu}] [expr {[$pins xMin] / double($dbu)}] \
                [expr {[$pins xMax] / double($dbu)}] [expr {[$pins yMin] / double($dbu)}] \
                [expr {[$pins yMax] / double($dbu)}]]
        }
    }
    if {$nets == 0} {
        utl::error FLW 992 "No net has global route guides to measure."
    }
    set out [open $report_file w]
    puts $out [format "Nets with guides: %d. Detours (guides over 2 x half-perimeter + 20 um): %d, %.0f um beyond their half-perimeters." \
        $nets [llength $detours] $excess]
    puts $out "Detours by the x of their pins' centre (um, 20 um bins):"
    foreach bin [lsort -integer [dict keys $bins]] {
        puts $out [format "  %4d to %4d  %5d" $bin [expr {$bin + 20}] [dict get $bins $bin]]
    }
    puts $out "Longest detours (guides, half-perimeter, pins' x and y ranges in um):"
    foreach detour [lrange [lsort -real -decreasing -index 0 $detours] 0 19] {
        lassign $detour extra name hpwl length x0 x1 y0 y1
        puts $out [format "  %7.1f %6.1f  x %6.1f to %6.1f  y %6.1f to %6.1f  %s" $length $hpwl $x0 $x1 $y0 $y1 $name]
    }
    close $out
    utl::info FLW 993 [format "Global route: %d detours of %d nets, %.0f um beyond their half-perimeters (%s)." \
        [llength $detours] $nets $excess [file tail $report_file]]
}
