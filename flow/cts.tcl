# Clock tree

set design  $::env(DESIGN)
set out     $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# Read libraries at the slow and fast corners
define_corners slow fast
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(PLACE_DB)
read_sdc $::env(SDC)

# Set wire values and derates
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M2 M3 M4 M5 M6}
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_dont_use $::env(PNR_DONT_USE)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Report the clock arrival at a group of pins
# Each pin's arrival is the middle of its early and late arrival, as the port budgets count it.
proc clock_arrival {pins corner} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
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

# Take the macro clock pins off the clock net
# The tree builder would give the SRAMs a tree of their own, balanced by their insertion delay
# and unrelated to the registers that feed them. They are taken off here and hung on the
# register tree after it is built, at a tap chosen to clock them early (see below).
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    [$inst findITerm clk] disconnect
  }
}
puts "cts: [llength $macros] macro clock pins taken off the tree"

# Build the register tree
# Leaf drivers aim at 40 ps of slew at the slow corner, which leaves the typical corner well
# inside the 60 ps limit at register clock pins.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R} \
  -max_slew 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the root net of the tree
set clock_net [[$block findBTerm clk] getNet]
set root_net $clock_net
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set root_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
puts "cts: root net [$root_net getName]"

# Hang the macros on the root net through two buffers
# A macro input needs 50 ps of hold (55 ps with the macros' 10% derate, 63 ps with the hold
# uncertainty), and each is driven by a register through nothing but its collar multiplexer.
# The macros are therefore clocked about 100 ps before the registers that feed them, which
# meets that hold without delay cells and gives the read path the same time. The root net is
# common to every register, so the extra load moves all register arrivals alike and adds no
# skew, and the path shared by a macro and its registers stays in the clock reconvergence
# credit. Each macro column gets one driver at the middle of its clock pins and each macro
# its own buffer beside its pin, so that no long wire runs along a column.
set halo 2.0
set columns [dict create]
foreach inst $macros {
  set pin_box [[$inst findITerm clk] getBBox]
  set macro_box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
    set side -1
  } else {
    set side 1
  }
  set x [expr {$x / double($dbu) + $side * $halo}]
  dict lappend columns [format %.1f $x] [list $inst $x [expr {$y / double($dbu) - 0.5}]]
}

set index 0
dict for {column members} $columns {
  set ys [lmap member $members { lindex $member 2 }]
  set column_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] macro_clock_column_buffer$index]
  set column_net [odb::dbNet_create $block macro_clock_column$index]
  $column_net setSigType CLOCK
  [$driver findITerm A] connect $root_net
  [$driver findITerm Y] connect $column_net
  $driver setLocation [expr {round($column * $dbu)}] [expr {round($column_y * $dbu)}]
  $driver setPlacementStatus PLACED
  foreach member $members {
    lassign $member inst x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] macro_clock_buffer$index]
    set macro_net [odb::dbNet_create $block macro_clock$index]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $column_net
    [$buffer findITerm Y] connect $macro_net
    [$inst findITerm clk] connect $macro_net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr index
  }
}
global_connect
detailed_placement
puts "cts: [dict size $columns] macro columns, $index macro clock buffers"

# Read the constraints again on the built tree
# The port budgets count from the mean register arrival once the tree exists.
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer the ports
# Each port that switches must meet a buffer before any logic.
buffer_ports

# Report macro clock arrival against their input registers
proc report_macro_clocks {macros} {
  foreach inst $macros {
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set clock_pins {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $start is_register_clock]} {
        lappend clock_pins $start
      }
    }
    set macro_pin [get_pins $name/clk]
    foreach corner {slow fast} {
      lassign [clock_arrival $macro_pin $corner] - macro_time
      lassign [clock_arrival $clock_pins $corner] count register_time
      puts [format "cts: %s %s macro clock %.1f ps, %d input registers at %.1f ps, %.1f ps early" \
        $name $corner $macro_time $count $register_time [expr {$register_time - $macro_time}]]
    }
  }
}
report_macro_clocks $macros

# Repair setup and hold at both corners
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10

# Repair hold in scan shift too
# Shift mode times the scan inputs and the chains, which functional mode holds still.
# Sourcing the constraints again keeps the functional exceptions on the scan ports, so
# they are taken off first, and the shift budgets are taken off again afterwards.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
set ::env(SIGNOFF_MODE) shift
source $::env(SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 10
unset ::env(SIGNOFF_MODE)
unset_input_delay -clock clk [get_ports scan_in*]
unset_output_delay -clock clk [get_ports scan_out*]
source $::env(SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

write_db $out/cts.odb

# Report the tree
set macro_names [lmap inst $macros { get_full_name [get_cells [$inst getName]] }]
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_full_name [$pin instance]] ni $macro_names} {
    lappend registers $pin
  }
}
foreach corner {slow fast} {
  lassign [clock_arrival $registers $corner] count mean earliest latest
  set register_mean($corner) $mean
  puts [format "cts: %s insertion delay %.1f ps mean, %.1f to %.1f ps over %d registers" $corner $mean $earliest $latest $count]
  report_clock_skew -corner $corner
}
report_macro_clocks $macros

# Report port registers against their mean arrival
set port_registers {}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
foreach end [get_fanout -from $data_inputs -endpoints_only -flat] {
  lappend port_registers {*}[get_pins -quiet -of_objects [$end instance] -filter "is_register_clock"]
}
foreach start [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $start is_register_clock]} {
    lappend port_registers $start
  }
}
set port_registers [lsort -unique $port_registers]
foreach corner {slow fast} {
  lassign [clock_arrival $port_registers $corner] count mean earliest latest
  puts [format "cts: %s port registers %d, %.1f to %.1f ps, mean of all registers %.1f ps" \
    $corner $count $earliest $latest $register_mean($corner)]
}

# Report slack at both corners
foreach corner {slow fast} {
  puts [format "cts: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/cts_hold.rpt
