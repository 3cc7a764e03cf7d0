# Top side of the slice port budgets

set start  [clock seconds]
set source $::env(BUDGET_SOURCE)
set mode   $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set out    $::env(BUDGET_OUT)
set session "$source $mode $corner"

proc progress {text} {
  puts "budgets: $::session [expr {[clock seconds] - $::start}] s, $text"
  flush stdout
}

# Refuse missing inputs before any reading
set inputs [concat $::env(BUDGET_LIBS) $::env(TOP_NETLIST) $::env(TOP_SDC) $::env(BUDGET_REFERENCE)]
if {$::env(TOP_SPEF) ne ""} {
  lappend inputs $::env(TOP_SPEF)
}
if {$source eq "flat"} {
  lappend inputs $::env(SLICE_NETLIST) $::env(SLICE_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "budgets: $session input $file is missing"
  }
}

# Read the slice's budgets at this mode and corner
set reference_file [open $::env(BUDGET_REFERENCE)]
set ports {}
set complete 0
foreach line [split [read $reference_file] "\n"] {
  set fields [split [string trim $line]]
  switch -- [lindex $fields 0] {
    mode - corner {
      if {[lindex $fields 1] ne [set [lindex $fields 0]]} {
        error "budgets: $session reference file is for [join $fields]"
      }
    }
    period { set period [lindex $fields 1] }
    uncertainty { set uncertainty([lindex $fields 1]) [lindex $fields 2] }
    reference { set reference [lindex $fields 1] }
    reference_latency { array set reference_latency [lrange $fields 1 end] }
    port { lappend ports [lrange $fields 1 end] }
    complete { set complete 1 }
    "" {}
    default { error "budgets: $session reference line not understood: $line" }
  }
}
close $reference_file
if {!$complete || [llength $ports] == 0} {
  error "budgets: $session reference file $::env(BUDGET_REFERENCE) is incomplete"
}

# Read the cells, macros and, with views, the slice's view at one corner
foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
if {$source eq "flat"} {
  read_verilog $::env(SLICE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design opstage
set slices [lsort -dictionary [lmap cell [get_cells u_slice*] { get_full_name $cell }]]
if {$slices ne [lmap index {0 1 2 3 4 5 6 7} { string cat u_slice $index }]} {
  error "budgets: $session slice instances are $slices, expected u_slice0 to u_slice7"
}
foreach slice $slices {
  set cell [get_cells $slice]
  if {[get_property $cell ref_name] ne "opstage_slice"
      || [get_property $cell is_hierarchical] != ($source eq "flat")} {
    error "budgets: $session $slice is not linked to the slice's [expr {$source eq "flat" ? "netlist" : "view"}]"
  }
}
progress "linked"

# Read the parasitics
if {$source eq "flat"} {
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
progress "parasitics read"

# Derate the SRAM macros as flat timing does
if {$source eq "flat"} {
  set sram_cells [get_lib_cells */fakeram7_*]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
  set_timing_derate -early 1.10 -cell_check $sram_cells
  set_timing_derate -late 1.10 -cell_check $sram_cells
}

# Keep the clock through the clock gates that the constraints will hold
source [file join [file dirname [info script]] clock_gates.tcl]
if {[catch {keep_gated_clocks} clock_gates]} {
  error "budgets: $session $clock_gates"
}

# Read the top's constraints on the built tree
source [file join [file dirname [info script]] budget_constraints.tcl]
read_constraints_on_tree $::env(TOP_SDC) $mode
lassign [settle_clock_gates $clock_gates] held_open held_closed
progress "constraints read, [llength $clock_gates] clock gates, $held_open held open, $held_closed held closed"

# Find the timing pin of a slice port
# With the views this is the pin itself. Flat, the top's figure is taken at the slice's nearest
# cell: its first load for an input and its driver for an output, so the few microns from the
# pin to that cell count on the top's side.
proc timing_pins {slice port direction} {
  if {$::source eq "views"} {
    return [sta::find_pin $slice/$port]
  }
  set net [sta::find_net $slice/$port]
  if {$net in {"" NULL}} {
    return {}
  }
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    if {![get_property $pin is_hierarchical]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Read the clk arrival or required time at a pin
# The result is the early and the late figure of the pin over both transitions and the edges
# of clk given, or nothing when clk times no path through the pin. The early required time is
# the latest of the hold checks' and the late one the earliest of the setup checks'.
proc clk_times {report pin {edges {\^ v}}} {
  with_output_to_variable text [list $report $pin]
  set early {}
  set late {}
  foreach line [split $text "\n"] {
    if {![regexp {^\(clk ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> edge rise_early rise_late fall_early fall_late]
        || $edge ni $edges} {
      continue
    }
    foreach value [list $rise_early $fall_early] {
      if {[string is double -strict $value]} {
        lappend early $value
      }
    }
    foreach value [list $rise_late $fall_late] {
      if {[string is double -strict $value]} {
        lappend late $value
      }
    }
  }
  if {[llength $early] == 0 || [llength $late] == 0} {
    return {}
  }
  if {$report eq "report_required"} {
    return [list [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late]]
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Count the top's loads on the net of a slice pin, ports included
proc top_loads {slice port} {
  set net [get_nets -of_objects [sta::find_pin $slice/$port]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net]
  return [expr {[llength $loads] + [llength $outputs]}]
}

# Refuse paths between the slice pins and the register port clock
# The budgets count on clk alone.
set boundary_pins {}
foreach slice $slices {
  foreach entry $ports {
    lappend boundary_pins [sta::find_pin $slice/[lindex $entry 0]]
  }
}
foreach {from to} [list [get_clocks reg_clk] {} {} [get_clocks reg_clk]] {
  set options {}
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  foreach side {max min} {
    set paths [find_timing_paths {*}$options -through $boundary_pins -path_delay $side -group_path_count 1]
    if {[llength $paths] > 0} {
      set end [get_full_name [[lindex $paths 0] pin]]
      error "budgets: $session a $side path between reg_clk and the slice pins ends at $end"
    }
  }
}
progress "no reg_clk path through the slice pins"

# Measure the reference register's clock arrival in each slice
# With the views it sits its latency in the slice behind the slice's clock pin.
set file [open $out w]
puts $file "session $source $mode $corner"
puts $file "period $period"
puts $file "reference $reference"
foreach slice $slices {
  if {$source eq "views"} {
    set times [clk_times report_arrival [sta::find_pin $slice/clk] ^]
    set offset(early) $reference_latency(early)
    set offset(late) $reference_latency(late)
  } else {
    set times [clk_times report_arrival [sta::find_pin $slice/$reference] ^]
    set offset(early) 0
    set offset(late) 0
  }
  if {$times eq ""} {
    error "budgets: $session no clock arrival at $slice's reference register"
  }
  lassign $times early late
  set reference_early($slice) [expr {$early + $offset(early)}]
  set reference_late($slice) [expr {$late + $offset(late)}]
  puts $file [format "slice %s reference early %.3f late %.3f" $slice $reference_early($slice) $reference_late($slice)]
}

# Measure each slice port against its budget
# For an input the figure is the arrival at the pin after the reference register's clock, late
# against the setup budget and early against the hold budget. For an output it is the output
# delay that the top's required time at the pin makes: the period, the late reference arrival
# and the slice's setup uncertainty less the required time for setup, and the early reference
# arrival and the hold uncertainty less the required time for hold. Setup passes at or below the
# budget's maximum and hold at or above its minimum.
foreach slice $slices {
  foreach entry $ports {
    lassign $entry port direction kind
    set pins [timing_pins $slice $port $direction]
    set values [lsort -unique [lmap pin $pins { sta::pin_sim_logic_value $pin }]]
    if {[llength $pins] > 0 && [llength $values] == 1 && $values in {0 1}} {
      puts $file "pin $slice $port $direction constant $values"
      continue
    }
    if {$kind ne $direction} {
      puts $file "pin $slice $port $direction [expr {$kind eq "constant" ? "varies" : "unbudgeted"}]"
      continue
    }
    lassign [lrange $entry 3 end] - budget_max - budget_min
    if {$direction eq "output" && [llength $pins] != 1} {
      puts $file "pin $slice $port $direction drivers [llength $pins]"
      continue
    }
    set report [expr {$direction eq "input" ? "report_arrival" : "report_required"}]
    set early {}
    set late {}
    foreach pin $pins {
      set times [clk_times $report $pin]
      if {$times ne ""} {
        lappend early [lindex $times 0]
        lappend late [lindex $times 1]
      }
    }
    if {[llength $early] == 0} {
      if {$direction eq "output" && [top_loads $slice $port] == 0} {
        puts $file "pin $slice $port $direction unloaded"
        continue
      }
      puts $file "pin $slice $port $direction untimed"
      continue
    }
    set early [tcl::mathfunc::min {*}$early]
    set late [tcl::mathfunc::min {*}$late]
    if {$direction eq "input"} {
      set setup [expr {$late - $reference_late($slice)}]
      set hold [expr {$early - $reference_early($slice)}]
    } else {
      set setup [expr {$period + $reference_late($slice) - $uncertainty(setup) - $late}]
      set hold [expr {$reference_early($slice) + $uncertainty(hold) - $early}]
    }
    puts $file [format "pin %s %s %s setup %.3f %s hold %.3f %s" $slice $port $direction \
      $setup $budget_max $hold $budget_min]
  }
}
puts $file "complete 1"
close $file
progress "figures written to $out"
