# Opening of the layout stages from placement to the routed repair
# Each of those stage scripts sources this file first. It takes the design, the output folder and
# the thread count from the environment and reads the procedures that the stages share.

set design  $::env(DESIGN)
set out     $::env(OUT_DIR)
set_thread_count $::env(THREADS)

source $::env(FLOW_DIR)/libraries.tcl
source $::env(LAYOUT_HOOKS)
source $::env(FLOW_DIR)/routing.tcl
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/broadcast.tcl
source $::env(FLOW_DIR)/clocks.tcl

# Read the blocks' abstracts, the timing views of the corners given and the stage's database,
# then the constraints if a file is given, and set the kit's wire values, the routing layers
# and the cells that repair may not use
proc open_stage {corners db {sdc ""}} {
  read_abstracts
  read_timing_views $corners
  read_db $db
  if {$sdc ne ""} {
    read_sdc $sdc
  }
  uplevel #0 [list source $::env(PLATFORM_DIR)/setRC.tcl]
  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
  set_dont_use $::env(PNR_DONT_USE)
}

# Estimate wires before extraction: clock nets on M5, signal nets as the options given say
proc estimate_wires {args} {
  set_wire_rc -clock -layer M5
  set_wire_rc -signal {*}$args
}
