# Vertical demand of a global route below the SRAM pin channels. Run by hand:
#   STRIPE_ODB=... STRIPE_REPORT=... openroad -no_init -exit route_stripes.tcl
# For each stripe and the boxes of the same width west and east of it, the
# guides of each vertical layer that cross the stripe's middle height are
# counted against the layer's tracks there.
read_db $::env(STRIPE_ODB)
source [file join [file dirname [info script]] pin_channel_stripes.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {[$block getGCellGrid] eq "NULL"} {
    utl::error FLW 998 "The database holds no global route to measure."
}
set stripes [pin_channel_stripes 1.0]
if {![llength $stripes]} {
    utl::error FLW 996 "No facing SRAM pair found for the pin channel stripes."
}

# GUIDES ACROSS THE MIDDLE
set layers {M3 M5 M7}
set boxes {}
foreach stripe $stripes {
    lassign $stripe x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    foreach {side offset} [list west [expr {-$width}] stripe 0 east $width] {
        lappend boxes [list [format %.2f [expr {$x0 + $offset}]] $side \
            [expr {$x0 + $offset}] [expr {$x1 + $offset}] [expr {($y0 + $y1) / 2}]]
    }
}
set counts [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni $layers} {
            continue
        }
        set box [$guide getBox]
        set gx0 [ord::dbu_to_microns [$box xMin]]
        set gx1 [ord::dbu_to_microns [$box xMax]]
        set gy0 [ord::dbu_to_microns [$box yMin]]
        set gy1 [ord::dbu_to_microns [$box yMax]]
        foreach entry $boxes {
            lassign $entry key side x0 x1 y
            if {$gy0 <= $y && $gy1 > $y && $gx1 > $x0 && $gx0 < $x1} {
                dict incr counts $key,$layer
            }
        }
    }
}

# REPORT
set out [open $::env(STRIPE_REPORT) w]
puts $out [format "%-8s %-7s %s" box side [join [lmap layer $layers {format "%13s" "$layer used/tracks"}] " "]]
set totals [dict create]
foreach entry $boxes {
    lassign $entry key side x0 x1 y
    set row [format "%-8s %-7s" $key $side]
    foreach layer $layers {
        set pitch [ord::dbu_to_microns [[$tech findLayer $layer] getPitch]]
        set tracks [expr {int(($x1 - $x0) / $pitch)}]
        set used [expr {[dict exists $counts $key,$layer] ? [dict get $counts $key,$layer] : 0}]
        dict incr totals $side,$layer,used $used
        dict incr totals $side,$layer,tracks $tracks
        append row [format " %6d/%-6d" $used $tracks]
    }
    puts $out $row
}
foreach side {west stripe east} {
    set row [format "%-16s" "all $side"]
    foreach layer $layers {
        append row [format " %6d/%-6d" [dict get $totals $side,$layer,used] [dict get $totals $side,$layer,tracks]]
    }
    puts $out $row
}
close $out
utl::info FLW 999 "Stripe demand of [llength $stripes] pin channel stripes written to [file tail $::env(STRIPE_REPORT)]."
