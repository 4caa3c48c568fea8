# Revision B's routing ECO up to its detailed route: revision A's routing ECO (eco_repair_route.tcl) legalizes the
# cells that revision B's timing ECO changed, takes their nets' wires, routes those nets globally and fills, and this
# stage writes the database there. The detailed route then runs as revision B's own does, with revision A's clock
# wires held (rev_b_clock_hold.py, rev_b_detail_route.tcl).
#
# Run whole on revision B's database, the routing ECO stopped twice with DRT-1231 in its second iteration, on the
# scan enable pin of u_victim_buffer.u_host_master.second_data_q[121] (the routed layouts of revision B on the top
# of b97c97a, before and after 7c549a0). That database comes from the clock hold's release, whose clock pins keep no
# preferred access point and whose clock nets are regular again, so the router may take up a clock net that it
# cannot join again; revision B's own detailed route, which holds the clock nets as special wiring, never stopped
# so. The hold cannot run ahead of the whole routing ECO, since the legalizer fails every cell under a special
# wire (flow/rev_b.mk).
#
# The routing ECO's detailed_route is replaced here by a step that gives the nets with a wide rule back their
# wires and guides, as the routing ECO does after its route, and writes the database.
rename detailed_route ctx_unused_detailed_route
proc detailed_route {args} {
  global held
  ctx_release_rule_nets $held
  write_db $::env(OUT_DB)
  puts "rev_b eco prepare: the cells are legalized and their nets routed globally; written $::env(OUT_DB)"
  exit 0
}
source $::env(FLOW_DIR)/scripts/eco_repair_route.tcl
