set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column [expr {round($scan_column_width * $dbu)}]

# the top's scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

proc columns {flops column} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [expr {[lindex $flop 1] / $column}] $flop
  }
  set order {}
  set upward 1
  foreach key [lsort -integer [dict keys $groups]] {
    lappend order {*}[lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] -index 2 [dict get $groups $key]]
    set upward [expr {!$upward}]
  }
  return $order
}

# Top chain k enters chain k mod 4 of bank k div 4 straight from its scan_in port, as the RTL connects them, and
# then runs from that bank chain's scan_out pin through a segment of top flops to the gate of its scan_out port.
# The segments of bank b come from the b-th stripe of equal flop count from the west, split into four bands by
# height; each runs column by column westward from below that bank.
set chain_file [open $::env(SCAN_CHAINS) w]
set banks 4
for {set bank 0} {$bank < $banks} {incr bank} {
  set stripe [lrange $flops [expr {$bank * $total / $banks}] [expr {($bank + 1) * $total / $banks - 1}]]
  set stripe [lsort -integer -index 2 $stripe]
  set bands [expr {$scan_chains / $banks}]
  for {set band 0} {$band < $bands} {incr band} {
    set chain [expr {$bank * $bands + $band}]
    set segment [lreverse [columns [lrange $stripe [expr {$band * [llength $stripe] / $bands}] \
      [expr {($band + 1) * [llength $stripe] / $bands - 1}]] $column]]

    set bank_output [[$block findInst u_bank$bank] findITerm "scan_out\[$band\]"]
    set previous [$bank_output getNet]
    if {$previous == "NULL"} {
      error "scan: u_bank$bank scan_out\[$band\] has no net"
    }
    # the loads of the bank chain's output (the gate of the scan_out port) move to the segment's last flop
    set loads {}
    foreach iterm [$previous getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0 || [llength [$previous getBTerms]] > 0} {
      error "scan: u_bank$bank scan_out\[$band\] drives [llength $loads] cell inputs and [llength [$previous getBTerms]] ports, not the scan_out gate"
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    set position 0
    foreach flop $segment {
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
    foreach iterm $loads {
      $iterm connect $previous
    }
    puts "scan: chain $chain, u_bank$bank chain $band, then [llength $segment] top flops"
  }
}
close $chain_file
