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
