# Sourced by the ECO routing scripts (flow/eco_route.tcl, flow/eco_layout_route.tcl) before detailed routing. With
# ECO_ROUTE_LOGS set (the logs of earlier tries that stopped on DRT-1231), the nets of the pins named there lose their
# wires too, so that the router finds those pins' access points: routing only the changed nets stopped on a pin of an
# untouched net beside them, and routing every net again instead took 1 h 16 min in a clean build.
if {[info exists ::env(ECO_ROUTE_LOGS)] && $::env(ECO_ROUTE_LOGS) ne ""} {
  set block [ord::get_db_block]
  set unwired 0
  foreach log $::env(ECO_ROUTE_LOGS) {
    set in [open $log]
    set text [read $in]
    close $in
    set names [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $names]} {
      utl::error FLW 1160 "$log names no pin without an access point."
    }
    foreach {line name} $names {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 1161 "Pin $name of $log is not in the database."
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 1161 "Pin $name of $log is not in the database."
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
      }
      utl::info FLW 1162 "Net [$net getName] of pin $name is routed again."
    }
  }
  utl::info FLW 1163 "$unwired nets of pins without an access point lose their wires."
}
