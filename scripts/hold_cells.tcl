# Hold cells by path

source $::env(FLOW_DIR)/libraries.tcl
source $::env(LAYOUT_HOOKS)
source $::env(FLOW_DIR)/modes.tcl
set_thread_count $::env(THREADS)

set corners {slow fast}
read_abstracts
read_timing_views $corners
read_db $::env(HOLD_CELLS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(HOLD_CELLS_SPEF)
}
read_mode_constraints func

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Tell a buffer or delay cell by its master
proc repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Name what drives or loads a net beyond its repeaters
proc kind {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return block
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    return register
  }
  return logic
}

# Count the cells and their area
set cells 0
set cell_area 0.0
set delay_cells 0
set holds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match HB* [$master getName]]} {
    incr delay_cells
  }
  if {[string match hold* [$inst getName]]} {
    lappend holds $inst
  }
}

# Sort each hold cell by the path that it pads
# Hold cells are the ones whose names begin with "hold". The source is found through the
# repeaters ahead of the cell, the ends through the repeaters behind it.
set classes [dict create]
set hold_area 0.0
foreach inst $holds {
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]

  set current $inst
  while {1} {
    set net [[$current findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
      set source [expr {[string match scan_* $port] ? "scan pin" : "input"}]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "hold_cells: [$inst getName] has an undriven input"
    }
    if {[repeater [$driver getInst]]} {
      set current [$driver getInst]
      continue
    }
    set source [kind [$driver getInst]]
    break
  }

  set ends {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] > 0} {
      dict set ends output 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[repeater $load]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[kind $load] eq "register" && [[$iterm getMTerm] getName] eq "SI"} {
        dict set ends "scan input" 1
      } else {
        dict set ends [kind $load] 1
      }
    }
  }
  set ends [dict keys $ends]

  if {$source eq "input" && $ends eq "register"} {
    set class "inputs to their port registers"
  } elseif {$source eq "register" && "scan input" in $ends && "register" ni $ends && "output" ni $ends} {
    set class "scan hops from register to register"
  } elseif {$source eq "block" && "output" ni $ends} {
    set class "slice outputs into the top"
  } elseif {$source in {register logic} && $ends eq "output"} {
    set class "registers to outputs"
  } else {
    set class "others"
  }
  dict incr classes $class
}

puts [format "hold_cells: %d hold cells of %.0f um2 among %d cells of %.0f um2 (%.1f%% of the area), %d delay cells" \
  [llength $holds] $hold_area $cells $cell_area [expr {100 * $hold_area / $cell_area}] $delay_cells]
foreach class {"inputs to their port registers" "scan hops from register to register" "slice outputs into the top"
  "registers to outputs" "others"} {
  set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
  puts [format "hold_cells: %6d %s" $count $class]
}

# Measure the mean hold need of the data inputs
# The need of an end is its required time less the input's launch, which is the reference
# register's early clock arrival at the corner.
foreach corner $corners {
  foreach bus {op_in_data acc_in_data} {
    set paths [find_timing_paths -from [get_ports $bus*] -path_delay min -scene $corner \
      -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      error "hold_cells: no hold paths from $bus at $corner"
    }
    with_output_to_variable text [list report_checks -path_delay min -from [lindex [get_ports $bus*] 0] \
      -scenes $corner -format full_clock_expanded -digits 3]
    if {![regexp {([-0-9.]+)\s+[v^]?\s*input external delay} $text -> launch]} {
      error "hold_cells: no launch time in the hold report of $bus at $corner"
    }
    set need 0.0
    set slack 0.0
    foreach path $paths {
      set need [expr {$need + [get_property $path required] - $launch}]
      set slack [expr {$slack + [get_property $path slack]}]
    }
    puts [format "hold_cells: %s %s %d ends, launch at %.1f ps, mean need %.1f ps, mean slack %.1f ps" \
      $bus $corner [llength $paths] $launch [expr {$need / [llength $paths]}] [expr {$slack / [llength $paths]}]]
  }
}
