# Clock tree

source $::env(FLOW_DIR)/stage.tcl

# Read the slow and fast corners, the placement and the constraints, and estimate wires
open_stage {slow fast} $::env(PLACE_DB) $::env(SDC)
estimate_wires -layers {M2 M3 M4 M5 M6}

# Repair every path that can meet, also while some cannot
layout_repair_settings

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Take the macro clock pins off the clock net
# The tree builder would give the SRAMs a tree of their own, balanced by their insertion delay
# and unrelated to the registers that feed them. They are taken off here and hung on the
# register tree after it is built, at a tap chosen to clock them early (see below).
# The hardened blocks are taken off too, and get a tree of their own below.
set hard_blocks {}
if {[info exists ::env(HARD_BLOCKS)]} {
  set hard_blocks $::env(HARD_BLOCKS)
}
set macros {}
set blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] getName] in $hard_blocks} {
    lappend blocks $inst
  } else {
    lappend macros $inst
  }
  [$inst findITerm clk] disconnect
}
puts "cts: [llength $macros] macro and [llength $blocks] block clock pins taken off the tree"

# Build the register tree
# Leaf drivers aim at 40 ps of slew at the slow corner, which leaves the typical corner well
# inside the 60 ps limit at register clock pins.
# At the top, clusters of up to 40 sinks within 50 um took the tree from 700 to 650 ps and a
# third fewer buffers, and kept the port registers within 30 ps of their mean.
# At the top, clock gates may be copied, so that each copy clocks its registers without a tree
# below it and sits as late as they do (the gates of the west station's pin registers were
# clocked 120 ps ahead of the registers' mean, which their enables from the pins paid for).
# The tree stays of RVT buffers: with the clock pin on the north edge, an LVT tree brought the
# registers to 585 ps at the slow corner, while the southmost slices' clock pins, 930 um away,
# could not be reached before 420 to 435 ps, which with their 230 ps of latency left them 65 to
# 80 ps behind the registers, and hold repair then stopped at its limit of 17,800 buffers.
set tree_options {}
set clone_gates 0
if {[llength $hard_blocks] > 0} {
  set tree_options {-sink_clustering_size 40 -sink_clustering_max_diameter 50}
  set clone_gates 1
}
set clock_buffer BUFx12f_ASAP7_75t_R
clock_tree_synthesis -root_buf $clock_buffer \
  -buf_list {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R} \
  {*}$tree_options {*}[layout_tree_options 40 $clone_gates]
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
  lassign [add_clock_buffer $clock_buffer macro_clock_column_buffer$index macro_clock_column$index \
    $root_net [expr {round($column * $dbu)}] [expr {round($column_y * $dbu)}]] - column_net
  foreach member $members {
    lassign $member inst x y
    lassign [add_clock_buffer $clock_buffer macro_clock_buffer$index macro_clock$index \
      $column_net [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] - macro_net
    [$inst findITerm clk] connect $macro_net
    incr index
  }
}
puts "cts: [dict size $columns] macro columns, $index macro clock buffers"

# Clock the hardened blocks
# A block's registers sit its own insertion delay behind its clock pin. Each block hangs on
# the node of the register tree whose arrival, with a buffer beside the block's pin and the
# block's own latency, comes nearest to the registers' mean at the slow corner, and buffers
# between the node and that one make up what is left. The block and the registers
# around it then share the tree down to that node.
if {[llength $blocks] > 0} {

  # Read a block's port register latency at one corner, as its views were written
  proc block_latency {corner} {
    set file [open $::env(BLOCK_LATENCY_[string toupper $corner])]
    set fields [split [string trim [read $file]]]
    close $file
    return [lindex $fields 0]
  }

  # Measure the registers and the nodes of the tree
  set block_masters [lsort -unique [lmap inst [concat $macros $blocks] { [$inst getMaster] getName }]]
  set register_pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] ref_name] ni $block_masters} {
      lappend register_pins $pin
    }
  }
  lassign [clock_arrival $register_pins slow] - registers_at
  set nodes {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [clock_arrival [get_pins [$inst getName]/Y] slow] count arrival
    if {$count > 0} {
      lassign [$inst getLocation] x y
      lappend nodes [list [$output getNet] $arrival $x $y]
    }
  }

  # Count the clock pin's own net as a node too
  # A chain from there skips the root buffer, about 30 ps at the slow corner, which the
  # farthest slice needs: hung on the root net, u_slice0 came 34 ps behind the registers.
  lassign [clock_arrival [get_ports clk] slow] count arrival
  if {$count > 0} {
    set pin_box [[$block findBTerm clk] getBBox]
    lappend nodes [list $clock_net $arrival \
      [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  }
  puts [format "cts: %d tree nodes, registers at %.1f ps mean" [llength $nodes] $registers_at]

  # Middle of a block's clock pin on its outer edge, in database units
  proc clock_pin_point {inst} {
    set pin_box [[$inst findITerm clk] getBBox]
    return [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMax]]
  }

  # Hang a block on a node of the tree
  # The node is the one whose estimate comes nearest to the goal. A buffer beside the node
  # starts a chain of LVT repeaters at most 60 um apart, up from the node and then across,
  # that ends in a buffer beside the block's pin (one tap wire of 265 um took 436 ps of slew
  # against the 200 ps limit). The chain is taken as 50 ps and the given time a micron.
  # Returns the buffer at the pin, the chain's cells and nets, the node's arrival and the
  # chain's length.
  proc hang_block {inst index goal per_um nodes} {
    set dbu $::dbu
    lassign [clock_pin_point $inst] pin_x pin_y
    set best {}
    foreach node $nodes {
      lassign $node net arrival x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set estimate [expr {$arrival + 50 + $per_um * $distance}]
      # A node that comes late counts twice its lateness, since buffers can only delay.
      set score [expr {$estimate <= $goal ? $goal - $estimate : 2 * ($estimate - $goal)}]
      if {$best eq {} || $score < [lindex $best 4]} {
        set best [list $net $x $y $distance $score $estimate $arrival]
      }
    }
    lassign $best node_net node_x node_y distance - estimate node_arrival
    set end_y [expr {$pin_y + round(1.5 * $dbu)}]
    set rise [expr {abs($end_y - $node_y)}]
    set run [expr {abs($pin_x - $node_x)}]
    set steps [expr {max(1, int(ceil(($rise + $run) / (60.0 * $dbu))))}]
    set net $node_net
    set cells {}
    set nets {}
    for {set step 0} {$step < $steps} {incr step} {
      set along [expr {($rise + $run) * double($step) / $steps}]
      if {$along <= $rise} {
        set x $node_x
        set y [expr {round($node_y + ($end_y > $node_y ? 1 : -1) * $along)}]
      } else {
        set x [expr {round($node_x + ($pin_x > $node_x ? 1 : -1) * ($along - $rise))}]
        set y $end_y
      }
      lassign [add_clock_buffer BUFx12f_ASAP7_75t_L block_clock_tap${index}_$step block_clock_feed${index}_$step \
        $net $x $y] cell net
      lappend cells $cell
      lappend nets $net
    }
    lassign [add_clock_buffer BUFx12f_ASAP7_75t_L block_clock_buffer$index block_clock$index \
      $net $pin_x $end_y] buffer block_net
    lappend cells $buffer
    lappend nets $block_net
    [$inst findITerm clk] connect $block_net
    puts [format "cts: %s on %s at %.1f ps, %.0f um away, %d repeaters, estimate %.1f ps for %.1f ps" \
      [$inst getName] [$node_net getName] $node_arrival $distance $steps $estimate $goal]
    return [list $buffer $cells $nets $node_arrival $distance]
  }

  # Take a block's chain off again
  proc unhang_block {inst cells nets} {
    [$inst findITerm clk] disconnect
    foreach cell $cells {
      odb::dbInst_destroy $cell
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }

  # Hang each block, measure its clock pin, and hang a late one again
  # The first estimate takes 0.45 ps a micron. A block that comes more than 10 ps late is hung
  # again with the time a micron that its own chain took, at most twice, since buffers can only
  # delay. (One first chain of 360 um took 0.69 ps a micron.)
  set goal [expr {$registers_at - [block_latency slow]}]
  set hangs [dict create]
  set index 0
  foreach inst $blocks {
    dict set hangs $index [list $inst 0.45 {*}[hang_block $inst $index $goal 0.45 $nodes]]
    incr index
  }
  estimate_parasitics -placement
  for {set round 0} {$round < 2} {incr round} {
    set again 0
    dict for {index hang} $hangs {
      lassign $hang inst per_um buffer cells nets node_arrival distance
      lassign [clock_arrival [get_pins [$inst getName]/clk] slow] - arrival
      if {$arrival > $goal + 10} {
        unhang_block $inst $cells $nets
        set per_um [expr {max($per_um, ($arrival - $node_arrival - 50) / max($distance, 20.0))}]
        dict set hangs $index [list $inst $per_um {*}[hang_block $inst $index $goal $per_um $nodes]]
        incr again
      }
    }
    puts "cts: $again blocks hung again in round [expr {$round + 1}]"
    if {$again == 0} {
      break
    }
    estimate_parasitics -placement
  }
  set taps {}
  dict for {index hang} $hangs {
    lassign $hang inst - buffer
    lappend taps [list $inst $buffer {*}[clock_pin_point $inst]]
  }

  # Delay each block by buffers ahead of the one at its pin until it meets the registers
  # The registers are measured again, since the taps load the tree a little.
  lassign [clock_arrival $register_pins slow] - registers_at
  set index 0
  foreach tap $taps {
    lassign $tap inst buffer pin_x pin_y
    set goal [expr {$registers_at - [block_latency slow]}]
    set pin [get_pins [$inst getName]/clk]
    set delayed $buffer
    set count 0
    while {1} {
      lassign [clock_arrival $pin slow] - before
      if {$before >= $goal} {
        break
      }
      set input_iterm [$delayed findITerm A]
      set upstream [$input_iterm getNet]
      $input_iterm disconnect
      lassign [add_clock_buffer BUFx4f_ASAP7_75t_R block_clock_delay${index}_$count block_clock_delayed${index}_$count \
        $upstream [expr {$pin_x + round(($count + 1) * 1.08 * $dbu)}] [expr {$pin_y + round(1.5 * $dbu)}]] delay net
      $input_iterm connect $net
      estimate_parasitics -placement
      lassign [clock_arrival $pin slow] - after
      incr count
      # Keep the last buffer only if it brings the block nearer to the goal
      if {abs($after - $goal) >= abs($before - $goal)} {
        $input_iterm disconnect
        $input_iterm connect $upstream
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        incr count -1
        estimate_parasitics -placement
        break
      }
      set delayed $delay
    }
    puts [format "cts: %s %d delay buffers" [$inst getName] $count]
    incr index
  }

  # Report the blocks' port registers against the registers here
  set block_pins [lmap inst $blocks { get_pins [$inst getName]/clk }]
  foreach corner {slow fast} {
    set latency [block_latency $corner]
    lassign [clock_arrival $register_pins $corner] - register_arrival
    foreach pin $block_pins {
      lassign [clock_arrival $pin $corner] - block_arrival
      puts [format "cts: %s %s clock pin %.1f ps, port registers %.1f ps, registers here %.1f ps, %.1f ps apart" \
        $corner [get_full_name [$pin instance]] $block_arrival [expr {$block_arrival + $latency}] $register_arrival \
        [expr {$block_arrival + $latency - $register_arrival}]]
    }
  }
}
global_connect
detailed_placement

# Read the constraints again on the built tree
# The port budgets count from the mean register arrival once the tree exists.
read_mode_constraints func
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
drop_trunk_hold_cells
repair_hold 10

# Repair hold in scan shift too
read_mode_constraints shift
repair_hold 10
read_mode_constraints func
detailed_placement
check_placement -verbose

write_db $out/cts.odb

# Report the tree
set macro_names [lmap inst [concat $macros $blocks] { get_full_name [get_cells [$inst getName]] }]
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
  report_clock_skew -scenes $corner
}
report_macro_clocks $macros

# Report port registers against their mean arrival
set port_registers [port_registers [lsort -unique [lmap inst [concat $macros $blocks] { [$inst getMaster] getName }]]]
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
