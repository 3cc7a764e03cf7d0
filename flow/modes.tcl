# Constraint modes of the layout stages

# Inputs other than clocks and scan pins
proc functional_inputs {} {
  set ports {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend ports $port
    }
  }
  return $ports
}

# Read the constraints of a mode on the built tree
# The layout works in functional mode and visits shift for hold repair. Shift times the scan
# inputs and the chains, which functional mode holds still. Its scan_mode pin is left free
# here: held at 1 it holds the clock gates' test enables, and the timer then passes no clock
# through the gates and times none of their registers' chains, which sign-off does time.
# Sourcing the constraints again keeps the other mode's delays and exceptions on the scan
# ports, so these are taken off first.
set ::constraint_mode none
proc read_mode_constraints {mode} {
  if {$mode eq "shift"} {
    if {$::constraint_mode ne "none"} {
      unset_path_exceptions -from [get_ports scan_in*]
      unset_path_exceptions -to [get_ports scan_out*]
    }
    set ::env(SIGNOFF_MODE) shift
  } else {
    if {$::constraint_mode eq "shift"} {
      unset_path_exceptions -hold -from [functional_inputs]
      unset_input_delay -clock clk [get_ports scan_in*]
      unset_output_delay -clock clk [get_ports scan_out*]
    }
    unset -nocomplain ::env(SIGNOFF_MODE)
  }
  set ::clock_tree_built 1
  source $::env(SDC)
  set_propagated_clock [all_clocks]
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_mode]
    # The layout repairs only the scan paths in shift. The other inputs reach D pins and clock
    # gate enables, which scan_en and scan_mode bypass there, and their hold is repaired in
    # functional mode, where the handshake trunks are held.
    set_false_path -hold -from [functional_inputs]
  }
  set ::constraint_mode $mode
}

# Repair slew, load and fanout with the scan enables free
# Held constant they have no slew in the timer, and repair passed them by, while sign-off read
# 352 ps on one against the 200 ps limit. Functional mode holds them low again afterwards.
# Slew and load keep a fifth of their limits in hand.
proc repair_design_with_scan_enables {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  layout_repair_design
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Repair hold in the mode at hand
# The kit's delay cells (HB1xp67 to HB4xp67), which the bar on the smallest drive strengths
# covers, are freed for this repair alone. Every input of the top needs 60 to 90 ps of hold
# delay against its port budget, and with buffers alone the repair reached its cap of 17,500
# cells at the clock tree; an HB4xp67 gives 2.4 times the delay of a BUFx2 for 1.4 times its
# area. In functional mode the handshake trunks are held (flow/broadcast.tcl).
proc repair_hold {margin} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  if {$::constraint_mode eq "func"} {
    with_broadcast_held { repair_timing -hold -hold_margin $margin -max_buffer_percent 60 }
    if {[pad_trunk_leaves $margin HB1xp67_ASAP7_75t_R] > 0} {
      with_broadcast_held { repair_timing -hold -hold_margin $margin -max_buffer_percent 60 }
    }
  } else {
    repair_timing -hold -hold_margin $margin -max_buffer_percent 60
  }
  set_dont_use $delay_cells
}
