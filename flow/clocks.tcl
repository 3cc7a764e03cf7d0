# Clock arrival reports and clock buffers

# Report the clock arrival at a group of pins
# Each pin's arrival is the middle of its early and late arrival, as the port budgets count it.
# The result is the count, mean, earliest and latest arrival in ps.
proc clock_arrival {pins {corner ""}} {
  set scene {}
  if {$corner ne ""} {
    set scene [list -scene $corner]
  }
  set times {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $times] == 0} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Find the clock pins of the registers on port paths
# Scan ports are left out, because their registers shift only in test, and so are the
# clock pins of the masters named (macros and blocks).
proc port_registers {{masters {}}} {
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  set pins {}
  foreach end [get_fanout -from $data_inputs -endpoints_only -flat] {
    lappend pins {*}[get_pins -quiet -of_objects [$end instance] -filter "is_register_clock"]
  }
  foreach start [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      lappend pins $start
    }
  }
  set registers {}
  foreach pin [lsort -unique $pins] {
    if {[get_property [$pin instance] ref_name] ni $masters} {
      lappend registers $pin
    }
  }
  return $registers
}

# Add a placed clock buffer fed from a net, and return it with the new net that it drives
proc add_clock_buffer {master name net_name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $net]
}
