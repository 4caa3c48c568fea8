source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_db $::env(IN_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
  error "scan: port scan_en has no net"
}

# every DFFHQN becomes its SDFH twin with the same name and nets; synchronizer and divider
# flops have an asynchronous clear and another master, and names are checked as well
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# flops that stay out of the chains
set async_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {DFF*} $master]} {
    incr async_flops
    puts "scan: outside the chains: [$inst getName] ($master)"
  }
}
puts "scan: $swapped flops swapped to SDFH, [llength $kept] kept by name, $async_flops flops outside the chains"

write_db $::env(OUT_DB)
