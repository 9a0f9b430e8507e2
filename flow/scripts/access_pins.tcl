# PINS WITHOUT AN ACCESS POINT
# The router stops with DRT-1231 on a pin that has no access point in one of
# its routing windows, which happens on nets whose wires it read from the
# database: a resumed detailed route (route_cut_net.tcl, every pin named)
# and the timing ECO's route (eco_timing.tcl, the last pin named) take
# those nets' wires off and route again. The error's own text is only its
# id, so the pins are read from the router's output.

# Every pin named by a DRT-1231 in OUTPUT, as the router names it, each
# once, in the order named.
proc access_stop_pins {output} {
    set pins {}
    foreach {match name} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
        if {$name ni $pins} {
            lappend pins $name
        }
    }
    return $pins
}

# The pin named by the last DRT-1231 in OUTPUT, or an empty string.
proc access_stop_pin {output} {
    return [lindex [access_stop_pins $output] end]
}

# The net of PIN in BLOCK, which must have wires to take off.
proc access_stop_net {block pin} {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} {
        utl::error FLW 925 "No instance for the pin $pin."
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        utl::error FLW 926 "The pin $pin is not on a net."
    }
    if {[$net getWire] eq "NULL"} {
        utl::error FLW 927 "The net [$net getName] of $pin has no wires to take off."
    }
    return $net
}
