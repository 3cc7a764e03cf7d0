# Clock taps of late port registers, a scripted stage on the routed top

set design  $::env(DESIGN)
set out     $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# Read libraries at the slow and fast corners
source $::env(FLOW_DIR)/libraries.tcl
source $::env(LAYOUT_HOOKS)
source $::env(FLOW_DIR)/routing.tcl
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/clocks.tcl
read_abstracts
read_timing_views {slow fast}
read_db $::env(INPUT_DB)

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_dont_use $::env(PNR_DONT_USE)
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
read_mode_constraints func

# Why the stage exists
# The tree builder hangs some leaf buffers two levels below their neighbours. On the top built
# for density 0.58, one buffer one level above the leaves drove two leaves about 60 um away on
# either side, and the east control pin registers of slice 4 behind one of them were clocked
# 46 ps after the mean of the top's port registers at the slow corner (51 ps in sign-off), where
# the limit is 5% of the period (37.0 ps). A leaf buffer whose port registers are clocked more than
# LATE ps after the mean is moved onto a nearby net of the same ungated tree whose arrival brings
# them to TARGET ps after the mean, and only its input net is routed again. Registers behind a
# clock gate have no such net and are listed; the routed repair that follows this stage repairs
# the hold and setup of the paths the move shifts.
set late     30.0
set target   10.0
set tolerance 15.0
set reach    30.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The clock arrival of one pin at the slow corner, midway between early and late
# A pin without an arrival of clk (a register of reg_clk) gives an empty string.
proc mid_arrival {pin} {
  lassign [clock_arrival [list $pin] slow] count mean
  if {$count == 0} {
    return ""
  }
  return $mean
}

# The driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A clock tree buffer: a buffer that the tree builder placed
proc tree_buffer {inst} {
  expr {[string match clkbuf* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

# The root of a clock net's tree: the first driver upstream that is not a tree buffer
# A clock port gives the port's name, a clock gate its instance name.
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        return "port:[[lindex $bterms 0] getName]"
      }
      return "none:[$net getName]"
    }
    set inst [$driver getInst]
    if {![tree_buffer $inst]} {
      return "cell:[$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "taps: no root above [$net getName]"
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  expr {(abs($ix - $x) + abs($iy - $y)) / double($::dbu)}
}

# Mean arrival of the top's port registers, the slices' pins left out
set masters [list $::env(HARD_BLOCKS)]
set registers [port_registers $masters]
lassign [clock_arrival $registers slow] count mean earliest latest
puts [format "taps: %d port registers, slow mean %.1f ps, %.1f to %.1f ps" $count $mean $earliest $latest]

# Late port registers, grouped by their leaf driver
set leaves [dict create]
set gated 0
foreach pin $registers {
  set arrival [mid_arrival $pin]
  if {$arrival eq "" || $arrival - $mean <= $late} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
    incr gated
    puts [format "taps: %s +%.1f ps behind %s, no tree buffer to move" [get_full_name $pin] \
      [expr {$arrival - $mean}] [expr {$driver eq "NULL" ? "no driver" : [[$driver getInst] getName]}]]
    continue
  }
  set name [[$driver getInst] getName]
  if {![dict exists $leaves $name] || $arrival > [dict get $leaves $name]} {
    dict set leaves $name $arrival
  }
}

# Every net that a tree buffer drives, by its tree root
set nets [dict create]
foreach inst [$block getInsts] {
  if {[tree_buffer $inst]} {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
      dict lappend nets [tree_root $net] $net
    }
  }
}

# Move each late leaf buffer onto the best net of its own tree
layout_open_edits
set moved 0
dict for {name arrival} $leaves {
  set leaf  [$block findInst $name]
  set input [$leaf findITerm A]
  set old   [$input getNet]
  set root  [tree_root $old]
  set now   [mid_arrival [get_pins $name/A]]
  set want  [expr {$now - ($arrival - ($mean + $target))}]
  lassign [$leaf getLocation] x y
  set best {}
  set best_cost 1e9
  foreach net [dict get $nets $root] {
    if {[$net getName] eq [$old getName] || [[[net_driver $net] getInst] getName] eq $name} {
      continue
    }
    # the net's nearest input pin stands for where the new branch leaves it
    set near {}
    set near_distance 1e9
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set d [distance [$iterm getInst] $x $y]
        if {$d < $near_distance} {
          set near $iterm
          set near_distance $d
        }
      }
    }
    if {$near eq "" || $near_distance > $reach} {
      continue
    }
    set at [mid_arrival [get_pins "[[$near getInst] getName]/[[$near getMTerm] getName]"]]
    if {$at eq "" || abs($at - $want) > $tolerance} {
      continue
    }
    set cost [expr {abs($at - $want) + 0.3 * $near_distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $at $near_distance]
    }
  }
  if {$best eq ""} {
    puts [format "taps: %s (%.1f ps at its input, registers +%.1f ps) has no net of %s within %.0f um at %.1f +/- %.0f ps" \
      $name $now [expr {$arrival - $mean}] $root $reach $want $tolerance]
    continue
  }
  lassign $best net at near_distance
  $input disconnect
  $input connect $net
  incr moved
  puts [format "taps: %s moved from %s (%.1f ps) to %s (%.1f ps, %.1f um away), registers +%.1f ps before" \
    $name [$old getName] $now [$net getName] $at $near_distance [expr {$arrival - $mean}]]
}

set drc_report $out/taps_drc.rpt
file delete -force $drc_report
if {$moved > 0} {
  layout_route_edits $drc_report $::env(TOP_LAYER)
} else {
  # nothing routed: an empty report is a clean one
  close [open $drc_report w]
}
global_route -end_incremental
read_mode_constraints func

# Report the result
lassign [clock_arrival $registers slow] count mean earliest latest
puts [format "taps: after the moves, slow mean %.1f ps, %.1f to %.1f ps (%+.1f ps at the latest), %d leaf buffers moved, %d registers behind gates" \
  $mean $earliest $latest [expr {$latest - $mean}] $moved $gated]
set violations [router_violations $drc_report]
puts "taps: $violations router violations"
foreach corner {slow fast} {
  puts [format "taps: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
if {$violations > 0} {
  write_db $out/taps_failed.odb
  error "taps: $violations router violations left, see $drc_report"
}
write_db $out/taps.odb
