# The band's middle below each SRAM pin channel, as {x0 y0 x1 y1} in um:
# the channel's width and a margin a side, from the south macro row's top
# edge to the north row's bottom edge.
proc pin_channel_stripes {margin} {
    set block [ord::get_db_block]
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
        set y_low [ord::dbu_to_microns [$box yMin]]
        set y_high [ord::dbu_to_microns [$box yMax]]
        if {$y_high < $die_middle} {
            set south_top [expr {max($south_top, $y_high)}]
        } else {
            set north_bottom [expr {min($north_bottom, $y_low)}]
        }
        # The mirrored macro of each facing pair has its pins on its east edge.
        # and its partner on its west edge.
        if {[$inst getOrient] eq "MY"} {
            dict set pin_edges [ord::dbu_to_microns [$box xMax]] 1
        } else {
            dict set facing_edges [ord::dbu_to_microns [$box xMin]] 1
        }
    }
    set stripes {}
    foreach x0 [lsort -real [dict keys $pin_edges]] {
        set x1 {}
        foreach x [lsort -real [dict keys $facing_edges]] {
            if {$x > $x0} {
                set x1 $x
                break
            }
        }
        if {$x1 eq {}} {
            utl::error FLW 997 "The SRAM with its pins at x $x0 um faces no other."
        }
        lappend stripes [list [expr {$x0 - $margin}] $south_top [expr {$x1 + $margin}] $north_bottom]
    }
    return $stripes
}
