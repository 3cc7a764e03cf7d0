# Clock taps of late port registers, a scripted stage on the routed top

source $::env(FLOW_DIR)/stage.tcl

# Read the slow and fast corners and the routed database
open_stage {slow fast} $::env(INPUT_DB)
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
read_mode_constraints func

# Why the stage exists
# The tree builder hangs some leaf buffers two levels below their neighbours. On the top built
# for density 0.58, one buffer one level above the leaves drove two leaves about 60 um away on
# either side, and the east control pin registers of slice 4 behind one of them were clocked
# 46 ps after the mean of the top's port registers at the slow corner (51 ps in sign-off), where
# the limit is 5% of the period (37.0 ps). A leaf buffer whose port registers are clocked more than
# LATE ps after the mean is moved onto a nearby net of the same ungated tree whose arrival brings
# them to TARGET ps after the mean, and only its input net is routed again. The tree builder also
# hangs clock gates on leaf nets, as it does registers, so that the port registers behind a gate
# come a gate and two buffers after their neighbours: on the top of the repaired slice, the east
# part registers of slice 0 behind their queue entry gates stood 32 to 61 ps after the mean. Such
# gates get a tap buffer one level up the tree (below). Moving them onto existing nets of the tree
# was tried first and made them later: the gates' clock pins and wires loaded those nets and their
# drivers' input nets, and the latest register went from +61 to +64 ps. Registers that neither move
# reaches are listed. The routed repair that follows this stage repairs the hold and setup of the
# paths the moves shift, clock gating checks among them.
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

# Port registers behind each clock gate, and late ones of the ungated tree grouped by their leaf
# driver
set leaves [dict create]
set gate_arrivals [dict create]
set unmoved 0
foreach pin $registers {
  set arrival [mid_arrival $pin]
  if {$arrival eq ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set root [tree_root [$iterm getNet]]
  if {[string match cell:* $root]} {
    dict lappend gate_arrivals [string range $root 5 end] $arrival
    continue
  }
  if {$arrival - $mean <= $late} {
    continue
  }
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
    incr unmoved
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

# Give the late clock gates a tap of their own, two levels up the tree
# A gate with a port register more than LATE ps after the mean hangs on a leaf net, and its
# registers come a gate and one or two buffers after it. On the top of the repaired slice the tree's
# buffers there took 80 to 90 ps each with their wires, so a buffer beside the leaf buffer, on the
# same input net, gave the gates no earlier clock (tried: +79 ps at the latest), and the net two
# levels above the leaf net runs 60 um from the gates, so that a buffer at the gates loaded that
# net with the wire (the rest of its subtree came later, +44.6 ps) and one beside the net drove the
# wire and the gates with too slow an edge (226 ps at their clock pins at SS, against the 200 ps
# limit). The gates therefore get two new buffers: FEED_MASTER beside the net's input pin nearest
# to them, which gives the net only a stub, and DRIVE_MASTER at the gates' centre, which the feed
# drives over the wire and which drives the gates. The leaf nets and their input nets lose load and
# gain none. Gates under one such net share the tap.
set feed_master  BUFx12f_ASAP7_75t_R
set drive_master BUFx12f_ASAP7_75t_R
set groups [dict create]
dict for {gate_name arrivals} $gate_arrivals {
  set latest [tcl::mathfunc::max {*}$arrivals]
  if {$latest - $mean <= $late} {
    continue
  }
  set input [[$block findInst $gate_name] findITerm CLK]
  set above "NULL"
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set leaf_driver [net_driver [$input getNet]]
    if {$leaf_driver ne "NULL" && [tree_buffer [$leaf_driver getInst]]} {
      set upper_driver [net_driver [[[$leaf_driver getInst] findITerm A] getNet]]
      if {$upper_driver ne "NULL" && [tree_buffer [$upper_driver getInst]]} {
        set above [[[$upper_driver getInst] findITerm A] getNet]
      }
    }
  }
  if {$above eq "NULL"} {
    incr unmoved [llength $arrivals]
    puts [format "taps: clock gate %s (port registers +%.1f ps) is not two tree buffers below a net" $gate_name [expr {$latest - $mean}]]
    continue
  }
  dict lappend groups [$above getName] [list $gate_name [expr {$latest - $mean}] [mid_arrival [get_pins $gate_name/CLK]]]
}

set gates_moved 0
set tap_buffers 0
set tap_gates [dict create]
set tap_undo [dict create]
dict for {above members} $groups {
  set sx 0
  set sy 0
  foreach member $members {
    lassign [[$block findInst [lindex $member 0]] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set count [llength $members]
  set cx [expr {$sx / $count}]
  set cy [expr {$sy / $count}]
  set near_distance 1e9
  foreach iterm [[$block findNet $above] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$d < $near_distance} {
        set near_distance $d
        set fx $x
        set fy $y
      }
    }
  }
  set index $tap_buffers
  lassign [add_clock_buffer $feed_master clkbuf_taps_feed_$index clknet_taps_feed_$index \
    [$block findNet $above] $fx $fy] feed feed_net
  set buffer_name clkbuf_taps_$index
  lassign [add_clock_buffer $drive_master $buffer_name clknet_taps_$index $feed_net $cx $cy] buffer net
  set originals {}
  foreach member $members {
    set input [[$block findInst [lindex $member 0]] findITerm CLK]
    lappend originals [list [lindex $member 0] [[$input getNet] getName]]
    $input disconnect
    $input connect $net
    dict lappend tap_gates $buffer_name [lindex $member 0]
    incr gates_moved
  }
  dict set tap_undo $buffer_name [list $feed $feed_net $buffer $net $originals \
    [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]]
  incr tap_buffers
  puts [format "taps: %s (%s, fed by %s %.0f um away) on %s for %d clock gates, clocked at %.1f to %.1f ps with port registers up to +%.1f ps before" \
    $buffer_name $drive_master $feed_master [expr {$near_distance / double($dbu)}] $above $count \
    [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]] \
    [tcl::mathfunc::max {*}[lmap member $members {lindex $member 2}]] [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]]
}
if {$tap_buffers > 0} {
  global_connect
}
incr moved $gates_moved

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

# Measure each tap, and take off a tap that does not bring its gates' port registers nearer
# the mean by 5 ps or that takes them more than LATE ps before it
# The gates then go back to the nets they came from, and only those nets are routed again.
proc measure_tap {feed_name buffer_name gate_names mean} {
  global registers
  set clocked [lmap gate_name $gate_names {mid_arrival [get_pins $gate_name/CLK]}]
  set pins {}
  foreach pin $registers {
    set root [tree_root [[sta::sta_to_db_pin $pin] getNet]]
    if {[string range $root 5 end] in $gate_names} {
      lappend pins $pin
    }
  }
  lassign [clock_arrival $pins slow] count - earliest latest
  set slews {}
  foreach pin [list $feed_name/A $buffer_name/A \
                 {*}[lmap gate_name $gate_names {string cat $gate_name /CLK}]] {
    lappend slews [format %.1f [get_property [get_pins $pin] slew_max]]
  }
  return [list [tcl::mathfunc::min {*}$clocked] [tcl::mathfunc::max {*}$clocked] $count \
    [expr {$earliest - $mean}] [expr {$latest - $mean}] [tcl::mathfunc::max {*}$slews]]
}

lassign [clock_arrival $registers slow] count mean
set undone 0
dict for {buffer_name gate_names} $tap_gates {
  lassign [dict get $tap_undo $buffer_name] feed feed_net buffer net originals before
  lassign [measure_tap [$feed getName] $buffer_name $gate_names $mean] first last gated_count gated_earliest gated_latest slew
  set keep [expr {$gated_latest <= $before - 5.0 && $gated_earliest >= -$late}]
  puts [format "taps: %s gates clocked at %.1f to %.1f ps, their %d port registers %+.1f to %+.1f ps from the mean (latest %+.1f ps before), slew at most %.1f ps at SS: %s" \
    $buffer_name $first $last $gated_count $gated_earliest $gated_latest $before $slew [expr {$keep ? "kept" : "taken off"}]]
  if {!$keep} {
    if {$undone == 0} {
      layout_open_edits
    }
    foreach original $originals {
      lassign $original gate_name net_name
      set input [[$block findInst $gate_name] findITerm CLK]
      $input disconnect
      $input connect [$block findNet $net_name]
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $feed_net
    dict unset tap_gates $buffer_name
    incr gates_moved -[llength $gate_names]
    incr moved -[llength $gate_names]
    incr tap_buffers -1
    incr unmoved $gated_count
    incr undone
  }
}
if {$undone > 0} {
  layout_route_edits $drc_report $::env(TOP_LAYER)
  global_route -end_incremental
  read_mode_constraints func
}

# Report the result
lassign [clock_arrival $registers slow] count mean earliest latest
puts [format "taps: after the moves, slow mean %.1f ps, %.1f to %.1f ps (%+.1f ps at the latest), %d leaf buffers moved, %d clock gates on %d taps, %d taken off, %d late registers left unmoved" \
  $mean $earliest $latest [expr {$latest - $mean}] [expr {$moved - $gates_moved}] $gates_moved $tap_buffers $undone $unmoved]
finish_routed_stage taps $drc_report
