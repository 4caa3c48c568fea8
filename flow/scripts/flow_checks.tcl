set block [ord::get_db_block]
set failures {}

# every constraint matched something when the SDC was read
foreach line [split $sdc_log "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "sdc: $line"
  }
}

# every endpoint is constrained and every register has a clock
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log != ""} {
  lappend failures "constraints: check_setup reports\n$setup_log"
}

# macros inside the core, fixed, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is not fixed ([$inst getPlacementStatus])"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other != $inst && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}

# every cell on the supplies by its pins, and every shape of the grid joined; before legalisation
# the cells are off their rows, so only the fixed instances are traced
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "supply: $unconnected supply pins on no net"
}
set grid_options [expr {$cells_legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "supply: $net: $message"
  }
}

# a failed stage keeps its database beside the target for inspection, since make removes the target
set fatal [expr {![info exists ::env(FLOW_CHECKS)] || $::env(FLOW_CHECKS) != "report"}]
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "flow check failed: $failure"
  }
  if {$fatal} {
    file copy -force $::env(OUT_DB) $::env(OUT_DB).failed
    error "flow checks: [llength $failures] failures"
  }
  puts "flow checks: [llength $failures] failures, reported only"
} else {
  puts "flow checks: constraints, macros and supplies pass"
}
