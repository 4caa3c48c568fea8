# A routing ECO up to its detailed route: the routing ECO (eco_repair_route.tcl) legalizes the cells that a timing
# ECO changed, takes their nets' wires, routes those nets globally and fills, and this stage writes the database
# there. The detailed route then runs in a session of its own on that database: eco_detail_route.tcl for revision
# A's routing ECOs, and for revision B's, revision B's own detailed route with revision A's clock wires held
# (rev_b_clock_hold.py, rev_b_detail_route.tcl).
#
# Run whole, in the session that had changed the database, the routing ECO stopped with DRT-1231 in its second
# iteration on a pin that its pin access had served: on revision B of the top of b97c97a (before and after
# 7c549a0) twice on the scan enable pin of u_victim_buffer.u_host_master.second_data_q[121], and on revision A of
# the top built from an empty build folder at 7c6e897 on the scan input pin of
# u_victim_buffer.u_tags.gen_tag[14].tag_q[29], whose cell, net and wires that ECO had not changed (the pin kept
# its preferred access point up to the detailed route). Revision B's detailed route, run in a session of its own
# on a written database, never stopped so.
#
# The routing ECO's detailed_route is replaced here by a step that gives the nets with a wide rule back their
# wires and guides, as the routing ECO does after its route, and writes the database.
rename detailed_route ctx_unused_detailed_route
proc detailed_route {args} {
  global held
  ctx_release_rule_nets $held
  write_db $::env(OUT_DB)
  puts "eco prepare: the cells are legalized and their nets routed globally; written $::env(OUT_DB)"
  exit 0
}
source $::env(FLOW_DIR)/scripts/eco_repair_route.tcl
