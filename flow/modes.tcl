# Constraint modes of the layout stages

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
  }
  set ::constraint_mode $mode
}

# Repair slew, load and fanout with the scan enables free
# Held constant they have no slew in the timer, and repair passed them by, while sign-off read
# 352 ps on one against the 200 ps limit. Functional mode holds them low again afterwards.
proc repair_design_with_scan_enables {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 20 -cap_margin 20 -case_ports
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
