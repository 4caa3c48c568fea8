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

# top chain k runs through a segment of top flops and then chain k mod 4 of bank k div 4; the
# segments of bank b come from the b-th stripe of equal flop count from the west, split into four
# bands by height, and run column by column eastward to end below that bank
set chain_file [open $::env(SCAN_CHAINS) w]
set banks 4
for {set bank 0} {$bank < $banks} {incr bank} {
  set stripe [lrange $flops [expr {$bank * $total / $banks}] [expr {($bank + 1) * $total / $banks - 1}]]
  set stripe [lsort -integer -index 2 $stripe]
  set bands [expr {$scan_chains / $banks}]
  for {set band 0} {$band < $bands} {incr band} {
    set chain [expr {$bank * $bands + $band}]
    set segment [columns [lrange $stripe [expr {$band * [llength $stripe] / $bands}] \
      [expr {($band + 1) * [llength $stripe] / $bands - 1}]] $column]

    set bank_input [[$block findInst u_bank$bank] findITerm "scan_in\[$band\]"]
    set previous [$bank_input getNet]
    if {$previous == "NULL"} {
      error "scan: u_bank$bank scan_in\[$band\] has no net"
    }
    $bank_input disconnect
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
    $bank_input connect $previous
    puts "scan: chain $chain, [llength $segment] top flops, then u_bank$bank chain $band"
  }
}
close $chain_file
