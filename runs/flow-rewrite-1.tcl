# Probe of flow-rewrite-1: the routed repair's shared walk of near-critical setup paths
# Opens the routed top as the routed repair does and builds, for setup margins wide enough to
# reach delay cells, the two dictionaries that drop_spare_hold_cells and shrink_spare_hold_cells
# start from: once by their loops before the rewrite (written out below) and once from the shared
# setup_path_hold_cells. The probe stops with an error if any pair differs or if no margin
# reaches a delay cell, since equal empty dictionaries would prove nothing.

source $::env(FLOW_DIR)/stage.tcl
open_stage {slow fast} $::env(INPUT_DB)
layout_repair_settings
extract_parasitics -ext_model_file $::env(RCX_RULES)
read_mode_constraints func

# The two loops as they stood before the rewrite
proc drop_cells_before {setup_margin} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_margin] {
    set end [get_property $path_end endpoint]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq "" || ![string match hold* [get_full_name $inst]] || [get_property $pin direction] ne "input"} {
        continue
      }
      set output [get_pins -of_objects $inst -filter "direction==output"]
      if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]] == 1} {
        dict lappend cells [get_full_name $end] [get_full_name $inst]
      }
    }
  }
  return $cells
}
proc shrink_ends_before {setup_margin} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin] {
    set end [get_full_name [get_property $path_end endpoint]]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq "" || ![string match hold* [get_full_name $inst]] || [get_property $pin direction] ne "input"} {
        continue
      }
      if {[regexp {^HB([234])xp67_ASAP7_75t_(.*)$} [get_property $inst ref_name] -> size vt]} {
        dict lappend ends $end [list [get_full_name $inst] $size $vt]
      }
    }
  }
  return $ends
}

# The same dictionaries from the shared walk, filtered as the procedures now filter it
proc drop_cells_after {setup_margin} {
  set cells [dict create]
  dict for {end names} [setup_path_hold_cells $setup_margin 5000] {
    foreach name $names {
      set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
      if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]] == 1} {
        dict lappend cells $end $name
      }
    }
  }
  return $cells
}
proc shrink_ends_after {setup_margin} {
  set ends [dict create]
  dict for {end names} [setup_path_hold_cells $setup_margin 500] {
    foreach name $names {
      if {[regexp {^HB([234])xp67_ASAP7_75t_(.*)$} [get_property [get_cells $name] ref_name] -> size vt]} {
        dict lappend ends $end [list $name $size $vt]
      }
    }
  }
  return $ends
}

set reached 0
set differ 0
foreach margin $::env(PROBE_MARGINS) {
  foreach kind {drop_cells shrink_ends} {
    set before [${kind}_before $margin]
    set after  [${kind}_after $margin]
    set count 0
    dict for {end names} $before {
      incr count [llength $names]
    }
    incr reached $count
    set same [expr {$before eq $after}]
    if {!$same} {
      incr differ
    }
    puts [format "probe: %s within %s ps: %d endpoints, %d delay cells before; %s after" $kind $margin \
      [dict size $before] $count [expr {$same ? "the same" : "DIFFERENT"}]]
  }
}
if {$differ > 0} {
  error "probe: $differ dictionaries differ"
}
if {$reached == 0} {
  error "probe: no margin reached a delay cell"
}
puts "probe: every dictionary the same"
