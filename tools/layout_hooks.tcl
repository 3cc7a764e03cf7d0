# Layout hooks
#
# The layout scripts in flow/ keep to OpenROAD's commands. Where the flow uses a command or
# option that only laypnr has, it calls one of these procedures, which the stage scripts
# source from LAYOUT_HOOKS (set in tools/tools.mk). Each says what it does in OpenROAD's terms.

# Repair every path that can meet, also while some cannot
# Without this, laypnr's repair judged the whole clock out of reach from the worst port paths,
# stopped early and left chains of the smallest buffers on long nets.
proc layout_repair_settings {} {
  set_opt_config -close_reachable 1
}

# Repair slew, load and fanout with a fifth of each limit in hand
# -case_ports lets laypnr buffer ports that case analysis holds, such as the scan enables.
proc layout_repair_design {} {
  repair_design -slew_margin 20 -cap_margin 20 -case_ports
}

# Clock tree options beside OpenROAD's: the slew aimed at on register clock pins (ps), and
# copies of integrated clock gates where asked
proc layout_tree_options {max_slew clone_gates} {
  set options [list -max_slew $max_slew]
  if {$clone_gates} {
    lappend options -clone_clock_gates
  }
  return $options
}

# Keep nets on a range of routing layers; the buffers that repair puts on them keep it too
proc layout_route_nets_on {layers nets} {
  set_net_routing -layers $layers $nets
}

# Repair timing on a routed database
# Each round repairs, routes the changed nets again and extracts, and a round that loses is
# undone. Design rules are repaired too unless design_rules is 0, and hold unless hold is 0.
proc layout_routed_repair {setup_margin hold_margin rules_file drc_report top_layer design_rules {hold 1}} {
  set options [list -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules_file] \
    -route_args [list -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_layer]]
  if {!$design_rules} {
    lappend options -skip_design
  }
  if {!$hold} {
    lappend options -skip_hold
  }
  repair_routed_timing {*}$options
}

# Open an incremental session on a routed database before small edits
# In OpenROAD terms: global_route -start_incremental. laypnr's follow_edits opens it.
proc layout_open_edits {} {
  follow_edits
}

# Place the changed cells, route the changed nets globally and in detail, and extract again
# In OpenROAD terms: detailed_placement, global_route -end_incremental on the changed nets,
# detailed_route and extract_parasitics. laypnr's follow_edits -detailed does these in one call;
# global_route -end_incremental then closes the session.
proc layout_route_edits {drc_report top_layer} {
  follow_edits -detailed -route_args [list -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_layer]
}

# Write a block's abstract with its shapes unbloated and its edges in detail
# -edge_detail 2 keeps the shapes near the edges as they are, so that the top's router sees
# where it can reach the pins.
proc layout_write_abstract {file} {
  write_abstract_lef -bloat_factor 0 -edge_detail 2 $file
}
