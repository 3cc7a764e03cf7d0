# Routing

source $::env(FLOW_DIR)/stage.tcl
set step $::env(ROUTE_STEP)

# Read the slow and fast corners and the stage's database, and estimate wires
open_stage {slow fast} $::env(INPUT_DB)
estimate_wires -layers {M2 M3 M4 M5 M6}

# Repair every path that can meet, also while some cannot
layout_repair_settings

# Report slack at both corners
proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "route: %s %s worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" \
      $stage $corner [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner]]
  }
}

# Obstruct a layer over a strip along a slice edge, less the spans of that layer's pins in it
# along is the strip's long axis (x or y); pins are {layer xmin ymin xmax ymax} in database units.
proc obstruct_strip {block layer x0 y0 x1 y1 along pins keep} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set axis [expr {$along eq "x" ? 0 : 1}]
  set cuts {}
  foreach pin $pins {
    lassign $pin pin_layer px0 py0 px1 py1
    if {$pin_layer ne $layer || $px1 <= $x0 || $px0 >= $x1 || $py1 <= $y0 || $py0 >= $y1} {
      continue
    }
    set low  [expr {$axis == 0 ? $px0 : $py0}]
    set high [expr {$axis == 0 ? $px1 : $py1}]
    lappend cuts [list [expr {$low - $keep}] [expr {$high + $keep}]]
  }
  set start [expr {$axis == 0 ? $x0 : $y0}]
  set end   [expr {$axis == 0 ? $x1 : $y1}]
  set count 0
  foreach span [concat [lsort -integer -index 0 $cuts] [list [list $end $end]]] {
    lassign $span low high
    set stop [expr {min($low, $end)}]
    if {$stop > $start} {
      if {$axis == 0} {
        odb::dbObstruction_create $block $tech_layer $start $y0 $stop $y1
      } else {
        odb::dbObstruction_create $block $tech_layer $x0 $start $x1 $stop
      }
      incr count
    }
    set start [expr {max($start, $high)}]
  }
  return $count
}

set block [ord::get_db_block]

if {$step eq "global"} {

  estimate_parasitics -placement
  read_mode_constraints func

  # Keep the vias of the two levels apart at the slice pins
  # The slice's pins are M4 on its west and east edges and M5 on its north and south edges.
  # The top's abstract of a slice shows no cuts, and the top's router dropped V4 vias onto
  # west pins 24 nm from the slice's own, against 33 nm of V4 spacing (top-signoff-first). The
  # top therefore has no metal of the layers next to a pin's layer over the slice's pin strips,
  # so that it meets each pin from outside the slice on the pin's own layer, and the slice
  # keeps its own vias 0.1 um inside its west and east edges. Its north and south strips stay
  # open, because the macros' and the bottom row's M4 pins lie there. The slice abstract's pins
  # take in the wire of their own net that runs on along them (scripts/abstract_pins.py), up to
  # 2 um deep, where the abstract's detail ends, so the top's strips are 2 um deep.
  # A strip leaves out the span of each pin of its own layer that lies in it, with 0.3 um to
  # spare: at the slice corners the north pins (M5) lie in the west and east strips, and the
  # west and east pins (M4) near the corners in the north and south strips, and a strip over
  # them left the router only shorts (73 router violations at 2 um). Supply pins take no part.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set keep [expr {round(0.3 * $dbu)}]
  set outlines {}
  if {$design eq "opstage_slice"} {
    set pins {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    lappend outlines [list [$block getDieArea] $pins]
    set depth 0.1
    set north_south {}
  } else {
    set north_south {M4 M6}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "opstage_slice"} {
        continue
      }
      if {[$inst getOrient] ne "R0"} {
        error "route: [$inst getName] is placed [$inst getOrient]; the edge strips take slices in R0"
      }
      lassign [$inst getLocation] ox oy
      set pins {}
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
              lappend pins [list [[$box getTechLayer] getName] [expr {[$box xMin] + $ox}] [expr {[$box yMin] + $oy}] \
                [expr {[$box xMax] + $ox}] [expr {[$box yMax] + $oy}]]
            }
          }
        }
      }
      lappend outlines [list [$inst getBBox] $pins]
    }
    set depth 2.0
  }
  set strip [expr {round($depth * $dbu)}]
  set obstructions 0
  foreach outline $outlines {
    lassign $outline box pins
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach layer {M3 M5} {
      incr obstructions [obstruct_strip $block $layer $x0 $y0 [expr {$x0 + $strip}] $y1 y $pins $keep]
      incr obstructions [obstruct_strip $block $layer [expr {$x1 - $strip}] $y0 $x1 $y1 y $pins $keep]
    }
    foreach layer $north_south {
      incr obstructions [obstruct_strip $block $layer $x0 $y0 $x1 [expr {$y0 + $strip}] x $pins $keep]
      incr obstructions [obstruct_strip $block $layer $x0 [expr {$y1 - $strip}] $x1 $y1 x $pins $keep]
    }
  }
  puts "route: $obstructions obstructions of $depth um along the slice edges"

  # Reduce routing capacity by layer
  # The congestion maps of the first routes showed overflow only at the macros' pin edges,
  # along the A banks, where nets cross the column over the macros on M6 and drop to the
  # M4 pins, and at the buffers' pin edge on the vertical layers. M4 and M6 therefore keep
  # all their tracks and M5 nearly all. M2 and M3, under the cell pins and rails, give up
  # the most.
  # At the top, the channels hold only logic and M7 carries the long nets over the slices. The
  # station strips beside the northmost slice overflowed M2 and M3 by 7 tracks at 0.20, and
  # the router has room there to spare, so the top gives up only a tenth.
  if {$design eq "opstage_slice"} {
    set_global_routing_layer_adjustment M2 0.20
    set_global_routing_layer_adjustment M3 0.20
    set_global_routing_layer_adjustment M5 0.10
  } else {
    set_global_routing_layer_adjustment M2 0.10
    set_global_routing_layer_adjustment M3 0.10
    set_global_routing_layer_adjustment M5 0.00
  }
  set_global_routing_layer_adjustment M4 0.00
  set_global_routing_layer_adjustment M6 0.00
  if {$::env(TOP_LAYER) eq "M7"} {
    set_global_routing_layer_adjustment M7 0.00
  }

  # Close the narrow gaps between stacked macros to global routing
  # Their few tracks run between two macros' pins and obstructions, and the global route
  # overflowed there. The region reaches over the macros' edges, because the
  # adjustment works on whole routing cells.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  set gaps 0
  foreach lower $macro_boxes {
    foreach upper $macro_boxes {
      set gap [expr {[$upper yMin] - [$lower yMax]}]
      if {$gap <= 0 || $gap > $dbu || [$upper xMin] != [$lower xMin] || [$upper xMax] != [$lower xMax]} {
        continue
      }
      set region [list [expr {[$lower xMin] / double($dbu)}] [expr {[$lower yMax] / double($dbu) - 0.3}] \
        [expr {[$lower xMax] / double($dbu)}] [expr {[$upper yMin] / double($dbu) + 0.3}]]
      foreach layer {M2 M3 M4} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
      }
      incr gaps
    }
  }
  puts "route: $gaps gaps between stacked macros closed to global routing"

  # Route globally
  global_route -congestion_iterations 100 -verbose
  estimate_parasitics -global_routing
  report_slack "global route"

  # Repair on global-route wires and route again
  # The second route starts afresh, so that its congestion report is that of the final guides.
  # Slew and load keep a fifth of their limits in hand. Hold is repaired in shift too.
  repair_design_with_scan_enables
  repair_timing -setup -setup_margin 20
  drop_trunk_hold_cells
  repair_hold 10
  read_mode_constraints shift
  repair_hold 10
  read_mode_constraints func
  if {$design eq "opstage"} {
    drop_spare_hold_cells 20 10
  }
  detailed_placement
  check_placement -verbose
  global_route -congestion_iterations 100 -congestion_report_file $out/grt_congestion.rpt -verbose

  # Repair antennas where the technology has rules
  set rules 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
      incr rules
    }
  }
  if {$rules > 0} {
    repair_antennas
    check_antennas
  } else {
    puts "route: no antenna rules in the technology, antenna repair skipped"
  }

  estimate_parasitics -global_routing
  report_slack "global route repaired"
  write_db $out/grt.odb
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/grt_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/grt_hold.rpt

} elseif {$step eq "detail"} {

  # Route in detail
  detailed_route -output_drc $out/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -verbose 1
  set violations [router_violations $out/route_drc.rpt]
  puts "route: $violations router violations"

  # Keep a failed route apart, so that make never takes it for a finished stage
  if {$violations > 0} {
    write_db $out/route_failed.odb
    error "route: $violations router violations left, see $out/route_drc.rpt"
  }
  write_db $out/route.odb

} elseif {$step eq "finish"} {

  # Fill the rows with the level's fill cells, largest first
  # Decap cells carry metal of their own on M1, which can come too near a routed wire's via, so
  # a level filled with them is routed once more over the whole database: the router mends what
  # the fill broke and leaves the rest of the wiring as it is.
  set fillers $::env(FILL_CELLS)
  filler_placement $fillers
  global_connect
  check_placement -verbose
  if {[lsearch -glob $fillers DECAP*] >= 0} {
    set drc_report $out/final_drc.rpt
    detailed_route -output_drc $drc_report \
      -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -verbose 1
    set violations [router_violations $drc_report]
    puts "route: $violations router violations after fill"
    if {$violations > 0} {
      write_db $out/final_failed.odb
      error "route: $violations router violations left after fill, see $drc_report"
    }
  }

  # Write the database, layout and netlist before extraction
  write_db $out/final.odb
  write_def $out/final.def
  write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $out/final.v

  # Extract and time each corner on the same parasitics
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/final.spef
  read_spef -corner slow $out/final.spef
  read_spef -corner fast $out/final.spef
  read_mode_constraints func
  report_slack "extracted"
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  foreach corner {slow fast} {
    report_clock_skew -scenes $corner
    report_clock_latency -scenes $corner
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded > $out/final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded > $out/final_hold_$corner.rpt
  }

} else {
  error "route: unknown step $step"
}
