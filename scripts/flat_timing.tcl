# Flat timing of the top and its slices

set start   [clock seconds]
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out     $::env(FLAT_OUT)
set session ${mode}_${corner}
file mkdir $out
set figures [open $out/figures.txt w]

proc progress {text} {
  puts "flat: $::session [expr {[clock seconds] - $::start}] s, $text"
  flush stdout
}

proc figure {name value} {
  puts $::figures "flat_${::session}_$name $value"
  flush $::figures
}

# Refuse missing inputs before any reading
set inputs [concat $::env(FLAT_LIBS) $::env(SLICE_NETLIST) $::env(SLICE_SPEF) $::env(TOP_NETLIST) $::env(FLAT_SDC)]
if {$::env(TOP_SPEF) ne ""} {
  lappend inputs $::env(TOP_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "flat: $session input $file is missing"
  }
}

# Read the cells and macros at one corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
progress "libraries read"

# Link the top with each slice as its gate netlist
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design opstage
set slices [get_cells u_slice*]
if {[llength $slices] != 8} {
  error "flat: $session found [llength $slices] slice instances, expected 8"
}
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    error "flat: $session [get_full_name $slice] is not linked to the slice netlist"
  }
}

# Check that no slice view is loaded
# The top constraints derate the slice's Liberty cell only where it exists, so they leave the netlists alone.
if {[llength [get_lib_cells -quiet */opstage_slice]] > 0} {
  error "flat: $session a Liberty view of opstage_slice was read"
}
figure leaf_instances [sta::network_leaf_instance_count]
progress "linked [sta::network_leaf_instance_count] leaf instances"

# Read the parasitics of each slice instance and of the top
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  figure top_spef $::env(TOP_SPEF)
} else {
  figure top_spef none
}
progress "parasitics read"

# Derate the SRAM macros as the slice constraints do
# They have a typical view only, and the top constraints derate the slice views rather than the macros.
# The derates go in ahead of the constraints, so that the delays timed for the mean clock arrival stay valid.
set sram_cells [get_lib_cells */fakeram7_*]
set sram_instances [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
if {[llength $sram_instances] != 96} {
  error "flat: $session found [llength $sram_instances] SRAM macros, expected 96"
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Keep the clock through the clock gates that the constraints will hold
source [file join [file dirname [info script]] clock_gates.tcl]
if {[catch {keep_gated_clocks} clock_gates]} {
  error "flat: $session $clock_gates"
}

# Read a register clock pin's rising arrival, midway between early and late, or nothing
proc midway_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) >= 1e6} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

# Find the top register nearest the mean clock arrival of the top's own registers
# The constraints count each port budget from the register nearest the mean clock arrival. Flat,
# the slices' registers join that mean and move it later than the top's sign-off and its hand-off
# constraints have it, which would time the unit against another outside world. Each budget here
# takes the reference that the top's sign-off takes, where the slices are blocks.
proc top_reference {clock} {
  if {[info exists ::top_reference($clock)]} {
    return $::top_reference($clock)
  }
  if {![get_property [get_clocks $clock] is_propagated]} {
    error "flat: $::session clock $clock is not propagated when the port budgets are set"
  }
  set ranked {}
  set sum 0.0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match u_slice*/* $name] || [string match fakeram7_* $cell] || [string match ICG* $cell]} {
      continue
    }
    set time [midway_arrival $pin]
    if {$time eq ""} {
      continue
    }
    set sum [expr {$sum + $time}]
    lappend ranked [list $time $name $pin]
  }
  if {[llength $ranked] == 0} {
    error "flat: $::session found no top register on $clock for the port budgets"
  }
  set mean [expr {$sum / [llength $ranked]}]
  set ranked [lmap row $ranked {linsert $row 0 [expr {abs([lindex $row 0] - $mean)}]}]
  lassign [lindex [lsort -real -index 0 [lsort -index 2 $ranked]] 0] offset time name pin
  figure budget_${clock}_top_registers [llength $ranked]
  figure budget_${clock}_top_mean_ps [format %.2f $mean]
  figure budget_${clock}_reference_pin $name
  figure budget_${clock}_reference_ps [format %.2f $time]
  set ::top_reference($clock) $pin
  return $pin
}

# Put the top's reference into every budget that names one
proc top_budget {arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    return $arguments
  }
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  set given [lindex $arguments $at+1]
  if {![info exists ::top_reference($clock)]} {
    figure budget_${clock}_all_registers_pin [get_full_name $given]
    figure budget_${clock}_all_registers_ps [format %.2f [midway_arrival $given]]
  }
  lset arguments $at+1 [top_reference $clock]
  return $arguments
}

rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {
  sdc_set_input_delay {*}[top_budget $args]
}
proc set_output_delay {args} {
  sdc_set_output_delay {*}[top_budget $args]
}

# Read the constraints on the built trees
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $::env(FLAT_SDC)
rename set_input_delay {}
rename set_output_delay {}
rename sdc_set_input_delay set_input_delay
rename sdc_set_output_delay set_output_delay
foreach clock {clk reg_clk} {
  if {![info exists ::top_reference($clock)]} {
    error "flat: $session the constraints set no port budget on $clock"
  }
}
progress "port budgets count from [get_full_name $::top_reference(clk)] and [get_full_name $::top_reference(reg_clk)]"

# Settle each clock gate by the values that the constraints hold at its enable pins
lassign [settle_clock_gates $clock_gates] held_open held_closed
figure clock_gates [llength $clock_gates]
figure clock_gates_held_open $held_open
figure clock_gates_held_closed $held_closed
progress "[llength $clock_gates] clock gates, $held_open held open, $held_closed held closed"

# Propagate only the clocks that the constraints left ideal
# Propagating a clock again makes the timer redo every delay, which takes minutes at this size.
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}
progress "constraints read for mode $mode"

# Report slack, total negative slack and violating endpoints
foreach {check side} {setup max hold min} {
  figure ${check}_wns_ps [format %.2f [sta::worst_slack -$side]]
  figure ${check}_tns_ps [format %.2f [sta::total_negative_slack -$side]]
  figure ${check}_violations [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 > $out/${check}_paths.rpt
}

# Split the worst slack by level of the endpoint, and list every violating endpoint
foreach {check side} {setup max hold min} {
  foreach level {top slice} {
    set level_worst($level) ""
    set level_violations($level) 0
  }
  set violating {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set level [expr {[string match u_slice*/* [get_full_name $pin]] ? "slice" : "top"}]
    if {$level_worst($level) eq "" || $slack < $level_worst($level)} {
      set level_worst($level) $slack
    }
    if {$slack < 0} {
      incr level_violations($level)
      lappend violating [list $slack $level [get_full_name $pin]]
    }
  }
  set fh [open $out/${check}_violations.rpt w]
  foreach row [lsort -real -index 0 $violating] {
    puts $fh [format "%9.2f %-5s %s" {*}$row]
  }
  close $fh
  foreach level {top slice} {
    figure ${check}_${level}_wns_ps [expr {$level_worst($level) eq "" ? "none" : [format %.2f $level_worst($level)]}]
    figure ${check}_${level}_violations $level_violations($level)
  }
}
progress "slack reported"

# Count unannotated drivers
# A driver pin that reaches no load, such as an unused carry output, counts here too.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set fh [open $out/unannotated.rpt w]
puts $fh $annotation
close $fh
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat: $session parasitic annotation report not understood"
}
set loaded 0
set section [string range $annotation 0 [string first "partially unannotated" $annotation]]
foreach line [split $section "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]] > 0} {
    incr loaded
  }
}
figure unannotated_drivers $unannotated
figure unannotated_loaded_drivers $loaded
figure partially_unannotated_drivers $partial
progress "annotation counted"

# Report setup slack at the SRAM inputs
# The specification asks for a margin at the address, data-in and enable pins in functional mode.
# An unconstrained pin counts as a miss.
if {$mode eq "func" && $corner eq "slow"} {
  set rows {}
  foreach class {addr_in wd_in we_in ce_in} {
    set worst ""
    set worst_pin ""
    set count 0
    set unconstrained 0
    foreach pin [get_pins -of_objects $sram_instances -filter "lib_pin_name =~ $class*"] {
      set slack [get_property $pin slack_max]
      set name [get_full_name $pin]
      incr count
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        incr unconstrained
        lappend rows [list 1e9 $class $name unconstrained]
        continue
      }
      lappend rows [list $slack $class $name [format %.2f $slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $name
      }
    }
    figure macro_${class}_pins $count
    figure macro_${class}_unconstrained $unconstrained
    figure macro_${class}_worst_setup_ps [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
    figure macro_${class}_worst_pin [expr {$worst_pin eq "" ? "none" : $worst_pin}]
  }
  set fh [open $out/macro_pins.rpt w]
  puts $fh [format "%-10s %-8s %s" slack_ps class pin]
  foreach row [lsort -real -index 0 $rows] {
    lassign $row slack class name text
    puts $fh [format "%-10s %-8s %s" $text $class $name]
  }
  close $fh
  progress "SRAM input slack reported"
}

# Count the register clock pins that a clock edge reaches
# Every register counts, on either clock, and its edge is the one under which the timer lists it.
# A pin that no clock edge reaches is listed, since none of its register's paths is timed in this mode.
set edges [dict create]
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock [all_clocks] -clock_pins] {
    dict lappend edges $pin $edge
  }
}
set core_rising [dict create]
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  dict set core_rising $pin 1
}

set untimed [open $out/untimed_clock_pins.rpt w]
set counts [dict create]
set arrivals [dict create top {} slice {} sram {}]
foreach level {top slice sram} {
  dict set counts $level [dict create pins 0 timed 0]
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match fakeram7_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set level sram
  } elseif {[string match u_slice*/* $name]} {
    set level slice
  } else {
    set level top
  }
  dict update counts $level count {
    dict incr count pins
  }
  set pin_edges [expr {[dict exists $edges $pin] ? [dict get $edges $pin] : {}}]
  set timed [expr {[llength $pin_edges] > 0}]
  foreach edge $pin_edges {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) >= 1e6} {
      set timed 0
    }
  }
  if {!$timed} {
    puts $untimed "$level $name"
    continue
  }
  dict update counts $level count {
    dict incr count timed
  }
  if {[dict exists $core_rising $pin]} {
    dict lappend arrivals $level [get_property $pin arrival_max_rise]
  }
}
close $untimed
dict for {level count} $counts {
  figure register_clock_pins_$level [dict get $count pins]
  figure register_clock_pins_${level}_timed [dict get $count timed]
}

# Measure the rising edge of the core clock at each level's registers and at the SRAMs
# The arrival is the late one, so a level's skew here is the spread of its registers.
dict for {group values} $arrivals {
  if {[llength $values] == 0} {
    figure clock_${group}_arrival_mean_ps none
    continue
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  figure clock_${group}_arrival_mean_ps [format %.2f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  figure clock_${group}_arrival_min_ps [format %.2f $low]
  figure clock_${group}_arrival_max_ps [format %.2f $high]
  figure clock_${group}_skew_ps [format %.2f [expr {$high - $low}]]
}
report_clock_skew -digits 2 > $out/clock_skew.rpt
report_clock_latency -digits 2 >> $out/clock_skew.rpt
progress "clock arrival measured"

figure runtime_s [expr {[clock seconds] - $start}]
puts $figures "flat_${session}_complete 1"
close $figures
progress "done"
