# a net named as an instance makes a netlist that other tools cannot read, and its parasitics are lost when a SPEF
# is read back (the clock stages named each new buffer's output net after the buffer); such a net is renamed,
# which leaves its wires as they are
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] != "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
