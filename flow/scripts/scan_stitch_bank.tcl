set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band_height * $dbu)}]

# scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

proc serpentine {flops band upward} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set order {}
  set eastward 1
  foreach row [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
    lappend order {*}[lsort -integer [expr {$eastward ? "-increasing" : "-decreasing"}] -index 1 [dict get $rows $row]]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# chain k takes the k-th stripe of equal flop count from the west; it climbs through the
# west half of its stripe and comes back down the east half, so both ends lie near the south
# edge where its scan pins are
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
  set half [expr {[llength $stripe] / 2}]
  lappend chains [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $stripe $half end] $band 0]]
}

set chain_file [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous == "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  set position 0
  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $previous
    }
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }

  # the last flop drives the scan output in place of the constant that the netlist gives it;
  # the tie cell and port buffer that drove the constant are removed once they drive nothing
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  $port disconnect
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver == "NULL" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      break
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }

  # a buffer of its own at the port, so that the chain's last flop drives no wire to the edge
  set box [$port getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2 * $dbu)}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2 * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm Y] connect $net
  $port connect $net
  puts "scan: chain $chain, [llength [lindex $chains $chain]] flops, output inverted [expr {[llength [lindex $chains $chain]] % 2 ? "yes" : "no"}]"
}
close $chain_file
