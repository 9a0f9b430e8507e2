# Vertical demand of a global route below the SRAM pin channels. Run by hand:
#   STRIPE_ODB=... STRIPE_REPORT=... openroad -no_init -exit route_stripes.tcl
# For each stripe and the boxes of the same width west and east of it, the
# guides of each vertical layer that cross the stripe's middle height are
# counted against the layer's tracks there.
read_db $::env(STRIPE_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {[$block getGCellGrid] eq "NULL"} {
    utl::error FLW 998 "The database holds no global route to measure."
}

# STRIPES
# A stripe is a channel's width and 1 um a side, from the south SRAM row's
# top edge to the north row's bottom edge. The mirrored macro of each facing
# pair has its pins on its east edge, and its partner on its west edge.
set die_middle [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2}]
set south_top 0.0
set north_bottom 1e9
set pin_edges {}
set facing_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box yMax]] < $die_middle} {
        set south_top [expr {max($south_top, [ord::dbu_to_microns [$box yMax]])}]
    } else {
        set north_bottom [expr {min($north_bottom, [ord::dbu_to_microns [$box yMin]])}]
    }
    if {[$inst getOrient] eq "MY"} {
        lappend pin_edges [ord::dbu_to_microns [$box xMax]]
    } else {
        lappend facing_edges [ord::dbu_to_microns [$box xMin]]
    }
}
set stripes {}
foreach x0 [lsort -real -unique $pin_edges] {
    set partners [lmap x [lsort -real -unique $facing_edges] {expr {$x > $x0 ? $x : [continue]}}]
    if {![llength $partners]} {
        utl::error FLW 997 "The SRAM with its pins at x $x0 um faces no other."
    }
    lappend stripes [list [expr {$x0 - 1.0}] $south_top [expr {[lindex $partners 0] + 1.0}] $north_bottom]
}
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
