# WIRES OFF THE NETS OF THE PINS WITHOUT AN ACCESS POINT IN A RESUME POINT
# route_resumable.sh calls this when a resumed detailed route stopped
# without a database; CUT_LOG is the attempt's output. Each pin that a
# DRT-1231 there names (access_pins.tcl) has its net's wires taken off the
# database CUT_ODB, which is written back, so that the next run routes
# those nets from their guides. Only the named nets are cut: top r20's
# resume took the wires off every net on the same pin of the same cell
# (every SDFHx1 SE, D and SI net, 24,406 and then 39,116 nets), and its
# count went from 12,479 violations back to 86,577. A log without
# DRT-1231 stops here (FLW-0924).
source [file join [file dirname [info script]] access_pins.tcl]
set log [open $::env(CUT_LOG)]
set pins [access_stop_pins [read $log]]
close $log
if {![llength $pins]} {
    utl::error FLW 924 "$::env(CUT_LOG) names no pin without an access point (DRT-1231)."
}
read_db $::env(CUT_ODB)
set block [ord::get_db_block]
set cut {}
foreach pin $pins {
    set net [access_stop_net $block $pin]
    if {[$net getName] in $cut} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    lappend cut [$net getName]
    utl::info FLW 928 "$pin: the wires of [$net getName] are taken off the resume point."
}
write_db $::env(CUT_ODB).new
file rename -force $::env(CUT_ODB).new $::env(CUT_ODB)
