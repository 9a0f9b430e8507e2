# CLOCK NETS ON THE DEFAULT RULE
# Global routing in congestion drops a clock net's non-default rule one net
# per round of its extra iterations and then starts the round again, and the
# overflow on the scan nets over the north tiles never clears, so each round
# costs about 25 minutes (top r6). The tree's nets are routed on the default
# rule from the start instead.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::info FLW 990 "Routed $cleared nets on the default rule instead of their own."

# CONGESTION ALLOWED IN THE INCREMENTAL ROUTE
# The stock stage ends an incremental route after power recovery without
# -allow_congestion, which stops the stage on the scan nets' overflow
# (GRT-0116) although the full route allowed it. Each incremental end in this
# stage is given the flag too.
rename global_route global_route_stock
proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
        lappend args -allow_congestion
    }
    global_route_stock {*}$args
}

# LAYER ADJUSTMENT
# The floorplan keeps the platform's 25% off every routing layer. Top r18's
# route cleared its overflow only by detours: 526 nets took guides more than
# twice their half-perimeter plus 20 um, nearly all in the band's middle at
# the x of a column's first pin channel, some of them 440 to 640 um long on
# spans of 40 to 80 um, and on those wires the route read -1,159.9 ps of
# setup at SS where the placement estimate read -0.3 ps. The route's
# GRT-0704 message named 19%, and at 19% the same tree stage routed with 14
# extra iterations instead of 31, 139 detours and -34.8 ps at SS.
#
# One adjustment on every layer left the lower layers full and the upper
# ones half empty: top r24's route used 34.8% of M3 and 32.5% of M2 against
# 21.2% of M5 and 16.0% of M7, and in the band's middle its M3 guides took
# 64 to 85% of the tracks (route_stripes.tcl), up to the 81% that 19% left,
# where M5 took about half and M7 a fifth. The detailed routes of r23 and
# r24 kept their last violations in those middles, where the cells' pins
# need M2 and M3 too. Each layer therefore gets its own adjustment (route.mk),
# heavier on M2 and M3 and lighter above, so that the global route lifts the
# longer wires to M4 to M7.
foreach {layer adjustment} $::env(TOP_GRT_LAYER_ADJUSTMENTS) {
    if {[[[ord::get_db] getTech] findLayer $layer] eq "NULL" || ![string is double -strict $adjustment]} {
        utl::error FLW 922 "TOP_GRT_LAYER_ADJUSTMENTS names layer $layer with adjustment $adjustment."
    }
    set_global_routing_layer_adjustment $layer $adjustment
}
utl::info FLW 991 "Layer adjustments $::env(TOP_GRT_LAYER_ADJUSTMENTS)."
