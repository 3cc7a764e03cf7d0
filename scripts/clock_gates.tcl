# Clock gates held by the constraints

# Mark every clock gate's enable pins don't care, ahead of the constraints
# The timer drops the ASAP7 gate's unconditional clock arc when ENA or SE is held at 1, because
# a conditional arc then applies, and those arcs carry only the falling edge. Every register
# behind a gate would lose its clock in shift, where scan_mode holds SE at 1. A don't-care pin
# keeps the unconditional arc. This must come before the constraints, whose port budgets take
# the mean clock arrival of the registers.
proc keep_gated_clocks {} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set pins [get_pins -quiet -of_objects $gates -filter "lib_pin_name == ENA || lib_pin_name == SE"]
  if {[llength $pins] != 2 * [llength $gates]} {
    error "found [llength $pins] enable pins on [llength $gates] clock gates"
  }
  if {[llength $pins] > 0} {
    set_logic_dc $pins
  }
  return $gates
}

# Read the value that the constraints hold at a pin, or X
proc held_value {pin} {
  set value [sta::pin_case_logic_value $pin]
  if {$value ne "X"} {
    return $value
  }
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver]} {
      set value [sta::pin_sim_logic_value $other]
    }
  }
  $iterator finish
  return $value
}

# Settle each clock gate by the values that the constraints hold at its enable pins
# A gate held open keeps the clock, and its enable checks are disabled as the constant had them.
# A gate held closed gets its zeros back, so the clock stops there. Returns the counts held open
# and held closed.
proc settle_clock_gates {gates} {
  set open {}
  set closed_pins {}
  foreach gate $gates {
    set pins [get_pins -of_objects $gate -filter "lib_pin_name == ENA || lib_pin_name == SE"]
    set values [lmap pin $pins {held_value $pin}]
    if {1 in $values} {
      lappend open $gate
    } elseif {$values eq {0 0}} {
      lappend closed_pins {*}$pins
    }
  }
  if {[llength $open] > 0} {
    set_disable_timing -from CLK -to ENA $open
    set_disable_timing -from CLK -to SE $open
  }
  if {[llength $closed_pins] > 0} {
    set_logic_zero $closed_pins
  }
  return [list [llength $open] [expr {[llength $closed_pins] / 2}]]
}
