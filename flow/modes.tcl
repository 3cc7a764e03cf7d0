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
      unset_input_delay -clock reg_clk [get_ports {scan_in[0]}]
      unset_output_delay -clock reg_clk [get_ports {scan_out[0]}]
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

# The delay cells on the setup paths within a margin at the slow corner
# Returns a dictionary from each endpoint to the names of the delay cells whose input its worst
# path passes, in path order, over at most count paths. The repair names its delay cells hold*.
proc setup_path_hold_cells {setup_margin count} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 -slack_max $setup_margin] {
    set end [get_full_name [get_property $path_end endpoint]]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq "" || ![string match hold* [get_full_name $inst]] || [get_property $pin direction] ne "input"} {
        continue
      }
      dict lappend ends $end [get_full_name $inst]
    }
  }
  return $ends
}

# Take out the hold cells that failing setup paths carry beyond their hold need
# Setup repair keeps the delay cells that an earlier hold repair put in, even where the clock
# tree has since moved the launch later: on the restaged top the registers that drive slice
# 2's acc_out pins held three delay cells each with 63 ps of hold slack left at the fast
# corner, and missed setup by up to 31 ps. On each path within the setup margin at the slow
# corner, the delay cells that drive one load each are taken out, in path order, while the
# endpoint's worst hold slack over the functional and shift modes stays above the hold margin.
proc drop_spare_hold_cells {setup_margin margin} {
  set mode $::constraint_mode
  set cells [dict create]
  dict for {end names} [setup_path_hold_cells $setup_margin 5000] {
    foreach name $names {
      set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
      if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]] == 1} {
        dict lappend cells $end $name
      }
    }
  }

  # Worst hold slack of each endpoint and the fast delay of each of its cells
  set hold [dict create]
  set delay [dict create]
  foreach check_mode [lsort -unique [list $mode func shift]] {
    read_mode_constraints $check_mode
    dict for {end names} $cells {
      # an endpoint without a hold check in this mode has nothing to keep
      set path_end [lindex [find_timing_paths -path_delay min -scenes fast -to $end] 0]
      if {$path_end eq ""} {
        continue
      }
      set slack [get_property $path_end slack]
      if {![dict exists $hold $end] || $slack < [dict get $hold $end]} {
        dict set hold $end $slack
      }
      set arrivals [dict create]
      foreach point [get_property $path_end points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      foreach name $names {
        set in "$name/A"
        set out "$name/Y"
        if {[dict exists $arrivals $in] && [dict exists $arrivals $out]} {
          set cell_delay [expr {[dict get $arrivals $out] - [dict get $arrivals $in]}]
          if {![dict exists $delay $name] || $cell_delay > [dict get $delay $name]} {
            dict set delay $name $cell_delay
          }
        }
      }
    }
  }
  read_mode_constraints $mode

  # Take cells out while the hold slack allows
  set dropped {}
  dict for {end names} $cells {
    if {![dict exists $hold $end]} {
      continue
    }
    set left [dict get $hold $end]
    foreach name $names {
      if {![dict exists $delay $name]} {
        continue
      }
      set cell_delay [dict get $delay $name]
      if {$left - $cell_delay >= $margin} {
        lappend dropped $name
        set left [expr {$left - $cell_delay}]
      }
    }
  }
  set dropped [lsort -unique $dropped]
  puts "hold: [llength $dropped] delay cells taken off [dict size $cells] paths within $setup_margin ps of setup"
  if {[llength $dropped] > 0} {
    # remove_buffers with no names takes out every buffer, so it is called only with some
    remove_buffers {*}$dropped
  }
  return [llength $dropped]
}

# Make the delay cells of the last setup misses one size smaller
# Where taking a delay cell off would leave too little hold, a smaller one often serves: on the
# top built for density 0.58, two acc_in data pin registers of slice 1 still missed setup by
# 0.7 ps behind three HB4xp67 each, with 53 ps of hold slack at the fast corner, about what one
# HB4xp67 takes there. On each path within the setup margin at the slow corner, the delay cells
# are swapped for the next smaller size in path order until the path meets the margin, and a
# swap is undone where the endpoint's hold slack falls under the hold margin in the mode at
# hand. The swaps that stand are then checked in functional and shift mode, and undone where
# either falls under the margin.
proc shrink_spare_hold_cells {setup_margin margin} {
  set mode $::constraint_mode
  set ends [dict create]
  dict for {end names} [setup_path_hold_cells $setup_margin 500] {
    foreach name $names {
      if {[regexp {^HB([234])xp67_ASAP7_75t_(.*)$} [get_property [get_cells $name] ref_name] -> size vt]} {
        dict lappend ends $end [list $name $size $vt]
      }
    }
  }

  # swap in path order while setup misses and hold allows
  set swaps {}
  dict for {end cells} $ends {
    foreach cell $cells {
      if {[endpoint_slack max slow $end] >= $setup_margin} {
        break
      }
      lassign $cell name size vt
      replace_cell [get_cells $name] [lindex [get_lib_cells */HB[expr {$size - 1}]xp67_ASAP7_75t_$vt] 0]
      if {[endpoint_slack min fast $end] < $margin} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */HB${size}xp67_ASAP7_75t_$vt] 0]
      } else {
        lappend swaps [list $end $name $size $vt]
      }
    }
  }

  # undo the swaps whose endpoint falls under the hold margin in another mode
  foreach check_mode [lsort -unique [list $mode func shift]] {
    read_mode_constraints $check_mode
    set kept {}
    foreach swap $swaps {
      lassign $swap end name size vt
      if {[endpoint_slack min fast $end] < $margin} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */HB${size}xp67_ASAP7_75t_$vt] 0]
      } else {
        lappend kept $swap
      }
    }
    set swaps $kept
  }
  read_mode_constraints $mode
  puts "hold: [llength $swaps] delay cells made one size smaller on [dict size $ends] paths within $setup_margin ps of setup"
  return [llength $swaps]
}

# Worst slack at an endpoint, max or min, at one corner; a large value where it has no check
proc endpoint_slack {kind corner end} {
  set path_end [lindex [find_timing_paths -path_delay $kind -scenes $corner -to $end] 0]
  if {$path_end eq ""} {
    return 1e9
  }
  return [get_property $path_end slack]
}
