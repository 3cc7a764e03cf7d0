# Boundary timing of a routed level

set start [clock seconds]
proc progress {text} {
  puts "timing: [expr {[clock seconds] - $::start}] s, $text"
  flush stdout
}

# Read the requested arcs
set requests {}
set file [open $::env(HANDOFF_REQUESTS)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] > 0} {
    lappend requests $line
  }
}
close $file
if {[llength $requests] == 0} {
  error "timing: no arcs requested in $::env(HANDOFF_REQUESTS)"
}

# Read the level at one corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
progress "linked [sta::network_leaf_instance_count] leaf instances"

# Read the mode's constraints without driving cells and port delays
# The views are written without driving cells. Each sampled port is timed from the clock edge
# alone, as a view's arcs count, so the constraints' port delays are left out.
set held {set_driving_cell set_input_delay set_output_delay}
foreach command $held {
  rename $command ${command}_held
  proc $command {args} {}
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
foreach command $held {
  rename $command {}
  rename ${command}_held $command
}

# Load each sampled output with the load of its view's table
# The parasitics are read after the loads, because a load set later is timed wrongly until
# they are read again.
foreach request $requests {
  lassign $request kind pin clock edge load
  if {$kind eq "output"} {
    set_load $load [get_ports $pin]
  }
}
read_spef $::env(HANDOFF_SPEF)
progress "constraints and parasitics read"

# Find the worst path end of a port that a check on the clock closes
proc worst_end {clock options} {
  set ends [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
  foreach end $ends {
    if {[$end is_path_delay]} {
      return exception
    }
    if {([$end is_check] || [$end is_output_delay]) && [get_name [$end target_clk]] eq $clock} {
      return $end
    }
  }
  return none
}

set results [open $::env(HANDOFF_RESULTS) w]

# Time each input's setup from the clock edge
# A view's setup arc is the data delay, less the capture clock's latency, plus the setup time,
# all derated as the constraints derate them.
foreach request $requests {
  lassign $request kind pin clock edge
  if {$kind ne "input"} {
    continue
  }
  set_input_delay 0 -clock $clock [get_ports $pin]
  set end [worst_end $clock [list -${edge}_from [get_ports $pin]]]
  if {$end in {exception none}} {
    puts $results "input $pin $clock $edge $end"
    continue
  }
  set value [expr {([$end data_arrival_time] - [$end target_clk_delay] + [$end margin]) * 1e12}]
  puts $results [format "input %s %s %s %.3f %s" $pin $clock $edge $value [get_full_name [$end pin]]]
}
progress "inputs timed"

# Time each output's clock-to-output without derates
# The timer that reads a view derates its delay arcs itself, so the view carries them without derates.
unset_timing_derate
foreach request $requests {
  lassign $request kind pin clock edge load
  if {$kind ne "output"} {
    continue
  }
  set_output_delay 0 -clock $clock [get_ports $pin]
  set end [worst_end $clock [list -from [get_clocks $clock] -${edge}_to [get_ports $pin]]]
  if {$end in {exception none}} {
    puts $results "output $pin $clock $edge $end"
    continue
  }
  puts $results [format "output %s %s %s %g %.3f" $pin $clock $edge $load [expr {[$end data_arrival_time] * 1e12}]]
}
puts $results complete
close $results
progress "outputs timed, [llength $requests] arcs written to $::env(HANDOFF_RESULTS)"
