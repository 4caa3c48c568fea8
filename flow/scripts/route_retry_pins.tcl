# Sourced by a routing ECO's detailed route session ahead of detailed_route. A detailed route that starts from a
# routed database can stop in a repair iteration with DRT-1231 ("Pin ... does not have access point") on a pin of a
# net that it did not route: the net's kept wires meet the pin where the window of the iteration holds none of the
# pin's access points. Every stop of this flow so far was on a pin with a shape on M2 (the scan flops' SI, SE). The
# routing ECO then runs again with that net's wires taken away, its guides kept, so that the router routes it anew
# (flow/scripts/route_retry.sh). RETRY_PINS names a file of the pins that stopped earlier runs of the stage, one a
# line, as the router printed them. A held net (special wiring) is never taken: the stage stops there.
proc ctx_retry_pins {block} {
  if {![info exists ::env(RETRY_PINS)] || $::env(RETRY_PINS) == "" || ![file exists $::env(RETRY_PINS)]} {
    return 0
  }
  set file [open $::env(RETRY_PINS)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set taken 0
  foreach name $names {
    if {$name == ""} {
      continue
    }
    set slash [string last "/" $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst == "NULL"} {
      error "route retry: no instance for the pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      error "route retry: no net on the pin $name"
    }
    set net [$iterm getNet]
    if {[$net isSpecial]} {
      error "route retry: [$net getName] on the pin $name is held as special wiring"
    }
    if {[llength [$net getGuides]] == 0} {
      error "route retry: [$net getName] on the pin $name has no guides to be routed from"
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
    puts "route retry: [$net getName] on the pin $name is routed again"
  }
  return $taken
}
