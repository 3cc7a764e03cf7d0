# Slice port budgets and reference register

set mode   $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set out    $::env(BUDGET_OUT)

proc progress {text} {
  puts "budgets: slice $::mode $::corner, $text"
  flush stdout
}

# Refuse missing inputs before any reading
foreach file [concat $::env(BUDGET_LIBS) $::env(SLICE_NETLIST) $::env(SLICE_SPEF) $::env(SLICE_SDC)] {
  if {![file readable $file]} {
    error "budgets: input $file is missing"
  }
}

# Read the routed slice at one corner
foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
link_design opstage_slice
read_spef $::env(SLICE_SPEF)
progress "slice read"

# Record what the constraints set on the ports
# The port delays, clock uncertainty and constants are taken from the commands as the slice's
# constraints give them, each wrapped here and then passed on. A form that the budgets cannot
# carry (rise and fall apart, a second clock) stops the session.
set port_delays {}
set constants {}
set uncertainty {}
set references {}

proc record_delay {direction arguments} {
  set sides {max min}
  set clock ""
  set words {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { set clock [lindex $arguments [incr index]] }
      -reference_pin { dict set ::references [get_full_name [lindex $arguments [incr index]]] 1 }
      -max { set sides max }
      -min { set sides min }
      -add_delay {}
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "budgets: set_${direction}_delay $word is not handled"
        }
        lappend words $word
      }
    }
  }
  if {$clock ne "clk" || [llength $words] != 2} {
    error "budgets: set_${direction}_delay $arguments is not handled"
  }
  lassign $words delay objects
  foreach port $objects {
    foreach side $sides {
      dict set ::port_delays [get_full_name $port] $direction $side $delay
    }
  }
}

rename set_input_delay budget_set_input_delay
proc set_input_delay {args} {
  record_delay input $args
  uplevel 1 [list budget_set_input_delay {*}$args]
}
rename set_output_delay budget_set_output_delay
proc set_output_delay {args} {
  record_delay output $args
  uplevel 1 [list budget_set_output_delay {*}$args]
}
rename set_case_analysis budget_set_case_analysis
proc set_case_analysis {value objects} {
  foreach port $objects {
    dict set ::constants [get_full_name $port] $value
  }
  uplevel 1 [list budget_set_case_analysis $value $objects]
}
rename set_clock_uncertainty budget_set_clock_uncertainty
proc set_clock_uncertainty {args} {
  foreach side {setup hold} {
    set at [lsearch -exact $args -$side]
    if {$at >= 0} {
      dict set ::uncertainty $side [lindex $args $at+1]
    }
  }
  uplevel 1 [list budget_set_clock_uncertainty {*}$args]
}

# Read the constraints of the mode on the built tree
source [file join [file dirname [info script]] budget_constraints.tcl]
read_constraints_on_tree $::env(SLICE_SDC) $mode
progress "constraints read"

# Find the reference register
# Every port delay counts from the clock arrival at one register, which the constraints pick
# nearest the mean arrival of the slice's registers. The top sees that register behind the
# slice's clock pin by its latency here, measured from the first clock buffer, since the
# constraints' driving cell on the clock port is the slice's own model of the top.
if {[dict size $references] != 1} {
  error "budgets: the port delays name [dict size $references] reference pins, expected 1"
}
set reference [lindex [dict keys $references] 0]
set reference_pin [sta::find_pin $reference]
set roots [get_pins -of_objects [get_nets clk] -filter "direction == input"]
if {[llength $roots] != 1} {
  error "budgets: the clock port has [llength $roots] loads, expected 1"
}
set root [lindex $roots 0]

proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "budgets: no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}
lassign [clock_arrival $reference_pin] reference_early reference_late
lassign [clock_arrival $root] root_early root_late
progress [format "reference %s, %.2f to %.2f ps behind the clock pin" $reference \
  [expr {$reference_early - $root_early}] [expr {$reference_late - $root_late}]]

# Write the budgets
set file [open $out w]
puts $file "mode $mode"
puts $file "corner $corner"
puts $file "period [format %.2f [get_property [get_clocks clk] period]]"
foreach side {setup hold} {
  if {![dict exists $uncertainty $side]} {
    error "budgets: no $side uncertainty on clk"
  }
  puts $file "uncertainty $side [dict get $uncertainty $side]"
}
puts $file "reference $reference"
puts $file [format "reference_latency early %.3f late %.3f" \
  [expr {$reference_early - $root_early}] [expr {$reference_late - $root_late}]]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  set direction [get_property $port direction]
  if {[dict exists $port_delays $name]} {
    dict for {kind sides} [dict get $port_delays $name] {
      if {[dict size $sides] != 2} {
        error "budgets: $name has a $kind delay on one side only"
      }
      puts $file "port $name $direction $kind max [dict get $sides max] min [dict get $sides min]"
    }
  } elseif {[dict exists $constants $name]} {
    puts $file "port $name $direction constant [dict get $constants $name]"
  } else {
    puts $file "port $name $direction none"
  }
  incr count
}
puts $file "complete $count"
close $file
progress "$count ports written to $out"
