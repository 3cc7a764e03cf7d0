# Routed timing repair

source $::env(FLOW_DIR)/stage.tcl

# Read the slow and fast corners and the routed database
open_stage {slow fast} $::env(INPUT_DB)
layout_repair_settings

# Repair hold and setup on extracted wires
# Each round repairs, routes the changed nets again and extracts, and a round that loses is
# undone. The routed top missed hold by 14 ps at the fast corner, which the global-route
# estimate had not shown. The slice aims 10 ps over its setup, because its timing views take
# its worst internal path as the minimum period of its clock pin (743.2 ps against 740.7 at
# a flow slack of -2.5 ps).
set drc_report $out/eco_drc.rpt
file delete -force $drc_report
# The port budgets count from the register that sits at the mean clock arrival, which the
# constraints find from the timing at hand, so the routed wires are extracted first. Read
# without them, the constraints took a register that the wires make 30 to 80 ps early as the
# reference, and the repair padded every input's hold by that much.
extract_parasitics -ext_model_file $::env(RCX_RULES)
read_mode_constraints func

# One round of routed repair: 10 ps of setup and 5 ps of hold to aim at, design rules and
# hold repaired where asked
proc routed_repair {design_rules hold} {
  layout_routed_repair 10 5 $::env(RCX_RULES) $::drc_report $::env(TOP_LAYER) $design_rules $hold
}
with_broadcast_held { routed_repair 1 1 }

# Repair setup on the handshake trunks too, with hold left as it stands
routed_repair 0 0

# Repair hold in scan shift on the routed wires too
# Routing moved the scan inputs' hold as much as any other path's: the top's pass-through scan
# inputs into the slices missed it by 23 ps at the fast corner in sign-off.
read_mode_constraints shift
routed_repair 0 1
read_mode_constraints func

# Take the spare hold cells off the top's last setup misses
# Routing moved some port paths past setup after global route had trimmed their delay cells:
# on the top built for density 0.58, the two acc_out pins of slices 5 and 6 and seven acc_in
# data pin registers missed by up to 3.8 ps at the slow corner while their hold slack at the
# fast corner was 53 to 81 ps. Delay cells on paths within 5 ps of setup are taken off while
# each endpoint keeps 20 ps of hold in every mode, then made one size smaller where taking
# them off would leave less, and only the changed nets are routed again.
if {$design eq "opstage"} {
  layout_open_edits
  set edits [drop_spare_hold_cells 5 20]
  incr edits [shrink_spare_hold_cells 5 20]
  if {$edits > 0} {
    layout_route_edits $drc_report $::env(TOP_LAYER)
  }
  global_route -end_incremental
  read_mode_constraints func
}

# Count what the router left, and write the repaired database
finish_routed_stage eco $drc_report
