# The top's registers and the partitions' registers are balanced: a partition's registers are clocked its
# own insertion delay after its pin. Delay buffers go ahead of the top's tap while the top's registers are
# early; then every partition pin is brought to the latest pin, or to the top's registers less that delay.
set block [ord::get_db_block]
set bank_insertion [string trim [read [open $::env(BANK_INSERTION)]]]
set tolerance 10.0

proc ctx_pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc ctx_top_register_arrival {} {
  global partition_master
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] == $partition_master} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc ctx_latest_pin {} {
  global partition_pins
  set latest 0.0
  foreach iterm $partition_pins {
    set latest [expr {max($latest, [ctx_pin_arrival $iterm])}]
  }
  return $latest
}

set added 0
while {[ctx_top_register_arrival] < [ctx_latest_pin] + $bank_insertion - $tolerance && $added < 24} {
  ctx_delay_ahead $top_tap_input
  incr added
}
set target [expr {max([ctx_latest_pin], [ctx_top_register_arrival] - $bank_insertion)}]
foreach iterm $partition_pins tap_input $tap_inputs {
  set pin_added 0
  while {[ctx_pin_arrival $iterm] < $target - $tolerance && $pin_added < 24} {
    ctx_delay_ahead $tap_input
    incr pin_added
  }
  puts "cts: [[$iterm getInst] getName]/clk at [format %.1f [ctx_pin_arrival $iterm]] ps after $pin_added delay buffers"
}
puts "cts: top registers at [format %.1f [ctx_top_register_arrival]] ps after $added delay buffers; partition\
  registers at [format %.1f [expr {[ctx_latest_pin] + $bank_insertion}]] ps (latest pin plus $bank_insertion ps)"

# the register clock's registers to the core's, by delay buffers ahead of the divider's clock pin
proc ctx_clock_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / max(1, $count)}]
}
set added 0
while {[ctx_clock_mean $register_clock] < [ctx_top_register_arrival] - $tolerance && $added < 24} {
  ctx_delay_ahead $divider_clock
  incr added
}
puts "cts: register clock's registers at [format %.1f [ctx_clock_mean $register_clock]] ps after $added delay\
  buffers, the core's at [format %.1f [ctx_top_register_arrival]] ps"

# The builder gives its upper nets a rule of double spacing, and delay buffers on the trunk copy the trunk's.
# Only nets driven by the trunk's own buffers keep a rule, since the global router otherwise drops the others
# one net at a time in its overflow iterations and starts those iterations again after each.
set released 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule == "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver != "NULL" && [string match clktrunk_* [[$driver getInst] getName]]} {
    continue
  }
  $net setNonDefaultRule NULL
  incr released
}
puts "cts: $released clock nets leave their non-default rule; the trunk keeps its own"
