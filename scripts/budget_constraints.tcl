# Constraints of a mode on the built tree

# Read a level's constraints in one mode with its clocks propagated
proc read_constraints_on_tree {sdc mode} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  uplevel #0 [list source $sdc]
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      set_propagated_clock $clock
    }
  }
}
