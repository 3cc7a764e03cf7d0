# Placement

source $::env(FLOW_DIR)/stage.tcl

# Read the slow corner, the floorplan and the constraints
open_stage slow $::env(FLOORPLAN_DB) $::env(SDC)

# Estimate signal wires on the layers that the router will use
# A slice routes signals on M2 to M6 (M1 holds only pins and rails). At the top the long
# nets run over the slices, which fill M1 to M6, so they can only take M7.
if {$design eq "opstage_slice"} {
  estimate_wires -layers {M2 M3 M4 M5 M6}
} else {
  estimate_wires -layer M7
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Repair every path that can meet, also while some cannot
layout_repair_settings

# Hold the relays across the unit's height in the channels between slices
# A register between two others has the same wire length anywhere on the line between them, and
# the placer left the BIST result stage of slice 7 480 um north of its slice. The reset
# synchronizer and the middle relay stand in the channel at the middle of the height, the north
# relay and the north half's relay between slices 1 and 2, the south half's between slices 5 and
# 6, so that each hop is about two slices. They are fixed for global placement only.
set anchored {}
if {$design eq "opstage"} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  proc channel_y {block north south} {
    set upper [[$block findInst $north] getBBox]
    set lower [[$block findInst $south] getBBox]
    return [expr {([$upper yMin] + [$lower yMax]) / 2}]
  }
  set anchors [list \
    {^u_reset_sync\.} [channel_y $block u_slice3 u_slice4] \
    {^u_relay_middle\.} [channel_y $block u_slice3 u_slice4] \
    {^u_relay_north\.} [channel_y $block u_slice1 u_slice2] \
    {^g_half\\?\[0\\?\]\.u_relay\.} [channel_y $block u_slice1 u_slice2] \
    {^g_half\\?\[1\\?\]\.u_relay\.} [channel_y $block u_slice5 u_slice6]]
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach inst [$block getInsts] {
    foreach {pattern y} $anchors {
      if {[regexp $pattern [$inst getName]]} {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus FIRM
        lappend anchored $inst
        break
      }
    }
  }
  puts "place: [llength $anchored] relay and reset registers held in the channels"
  if {[llength $anchored] < 300} {
    error "place: expected the relays and the reset synchronizer, found [llength $anchored] registers"
  }
}

# Place once for scan order
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Stitch scan chains by location
set scan_step stitch
source $::env(FLOW_DIR)/scan.tcl

# Route the nets that reach every slice on M6 and M7
# The buffers that repair puts on them keep the layers.
if {$design eq "opstage"} {
  set broadcast [broadcast_nets]
  layout_route_nets_on M6-M7 $broadcast
  puts "place: [llength $broadcast] handshake and control nets on M6 and M7"
}

# Place for timing
global_placement -timing_driven -density $::env(PLACE_DENSITY)
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_design_with_scan_enables

# Repair setup with a small margin
repair_timing -setup -setup_margin 10
detailed_placement

# Move the repeaters of the slices' scan nets into the channels
# These nets run from the north edge to each slice on M7 over the slices, but their
# repeaters were legalized into the station strips and pulled the wires there, where
# they made most of the 5,200 tracks of overflow in a global route. Each repeater is
# moved to the channel nearest to it, straight above or below the slice pin it serves.
if {$design eq "opstage"} {
  set block [ord::get_db_block]
  set half_channel [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set gaps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "opstage_slice"} {
      set box [$inst getBBox]
      lappend gaps [expr {[$box yMin] - $half_channel}] [expr {[$box yMax] + $half_channel}]
    }
  }

  proc repeaters_from {net} {
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend found $inst
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend found {*}[repeaters_from $out]
        }
      }
    }
    return $found
  }

  set moved [dict create]
  foreach slice_inst [$block getInsts] {
    if {[[$slice_inst getMaster] getName] ne "opstage_slice"} {
      continue
    }
    foreach iterm [$slice_inst getITerms] {
      if {![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        set repeaters {}
        while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
          set buffer [$driver getInst]
          lappend repeaters $buffer
          set driver [[[$buffer findITerm A] getNet] getFirstOutput]
        }
      } else {
        set repeaters [repeaters_from $net]
      }
      foreach buffer $repeaters {
        set by [lindex [$buffer getLocation] 1]
        set best [lindex $gaps 0]
        foreach gap $gaps {
          if {abs($gap - $by) < abs($best - $by)} {
            set best $gap
          }
        }
        $buffer setLocation $x $best
        dict set moved [$buffer getName] 1
      }
    }
  }
  puts "place: [dict size $moved] scan repeaters moved into the channels"
  detailed_placement
}

# Repair again on legal locations
# Legalizing the first repair moved some of its buffers far from where the repair
# timed them (up to 32 um at the slice), which left the slice 12 ps short where the
# repair had met its margin.
estimate_parasitics -placement
repair_design_with_scan_enables
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v

# Report slow-corner timing
estimate_parasitics -placement
puts "place: worst slack [format %.1f [sta::worst_slack -max]] ps, total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $out/place_paths.rpt
report_checks -path_delay max -group_path_count 10 -format end > $out/place_ends.rpt
report_design_area

# Count utilization and threshold voltages
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set vt_count [dict create L 0 R 0 SL 0]
set cells 0
set used_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts "place: utilization [format %.1f [expr {100 * $used_area / $core_area}]]% (cells, taps and macros over the core), cells fill [format %.1f [expr {100 * ($used_area - $macro_area) / ($core_area - $macro_area)}]]% of the area outside macros"
dict for {vt count} $vt_count {
  puts "place: ${vt}VT [format %.1f [expr {100.0 * $count / $cells}]]% of $cells cells"
}

# Estimate congestion by a global route
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.3
global_route -allow_congestion -congestion_report_file $out/place_congestion.rpt -verbose
