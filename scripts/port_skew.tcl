# Port register skew

source $::env(FLOW_DIR)/libraries.tcl
source $::env(LAYOUT_HOOKS)
source $::env(FLOW_DIR)/modes.tcl
set_thread_count $::env(THREADS)

set corners {slow fast}
set limit   $::env(PORT_SKEW_LIMIT)

# Read the layout and its wires
read_abstracts
read_timing_views $corners
read_db $::env(PORT_SKEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PORT_SKEW_SPEF)] && $::env(PORT_SKEW_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(PORT_SKEW_SPEF)
  }
  puts "port_skew: $::env(PORT_SKEW_DB) with $::env(PORT_SKEW_SPEF)"
} else {
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layers {M2 M3 M4 M5 M6}
  estimate_parasitics -placement
  puts "port_skew: $::env(PORT_SKEW_DB) with wires estimated from placement"
}
read_mode_constraints func

# List the interfaces by clock and ports
set interfaces {
  op_in   {clk     {op_in_*}}
  acc_out {clk     {acc_out_*}}
  el_out  {clk     {el_out_*}}
  acc_in  {clk     {acc_in_*}}
  reg     {reg_clk {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}}
}

# Read a pin's clock arrival at a corner, midway between early and late
# A pin whose arrival on the clock can't be read stops the check.
proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "port_skew: no arrival of $clock at [get_full_name $pin] ($corner):\n$text"
  }
  return [expr {($early + $late) / 2.0}]
}

# Tell a clock gate by the clock on one of its outputs
proc clock_gate {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# Name the hardened blocks
set block_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend block_masters [[$inst getMaster] getName]
  }
}
set block_masters [lsort -unique $block_masters]

# Find each interface's port registers
# An input's registers are where its paths end, an output's where its paths start. Clock
# gates, whose enables some handshake pins drive, are no registers and are counted apart.
set failures 0
set report {}
dict for {name interface} $interfaces {
  lassign $interface clock patterns
  set inputs {}
  set outputs {}
  foreach port [get_ports -quiet $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs] + [llength $outputs] == 0} {
    error "port_skew: interface $name has no ports ($patterns)"
  }

  set cells {}
  set through 0
  if {[llength $inputs] > 0} {
    foreach end [get_fanout -from $inputs -endpoints_only -flat] {
      if {[$end is_top_level_port]} {
        incr through
      } else {
        lappend cells [$end instance]
      }
    }
  }
  if {[llength $outputs] > 0} {
    foreach start [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property $start is_register_clock]} {
        lappend cells [$start instance]
      }
    }
  }

  set pins {}
  set gates 0
  set other_clocks 0
  foreach cell [lsort -unique $cells] {
    if {[get_property $cell ref_name] in $block_masters} {
      error "port_skew: $name reaches the block pin of [get_full_name $cell] without a register"
    }
    if {[clock_gate $cell]} {
      incr gates
      continue
    }
    set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    if {[llength $clock_pins] == 0} {
      error "port_skew: $name reaches [get_full_name $cell] ([get_property $cell ref_name]), neither a register nor a clock gate"
    }
    set pin [lindex $clock_pins 0]
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} {
      incr other_clocks
      continue
    }
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    error "port_skew: interface $name has no port registers on $clock"
  }
  puts "port_skew: $name [llength $pins] port registers on $clock ([llength $inputs] inputs, [llength $outputs] outputs), left out $gates clock gates, $other_clocks registers of other clocks and $through paths to outputs"

  # Measure each register against the interface's mean
  foreach corner $corners {
    set times [dict create]
    foreach pin $pins {
      dict set times [get_full_name $pin] [arrival $pin $clock $corner]
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set outside {}
    dict for {pin time} $times {
      if {abs($time - $mean) > $limit} {
        lappend outside [list [expr {$time - $mean}] $pin]
      }
    }
    set verdict [expr {[llength $outside] == 0 ? "pass" : "FAIL"}]
    puts [format "port_skew: %-7s %-4s mean %6.1f ps, %6.1f to %6.1f ps (%+.1f / %+.1f), %d beyond %.0f ps: %s" \
      $name $corner $mean $earliest $latest [expr {$earliest - $mean}] [expr {$latest - $mean}] \
      [llength $outside] $limit $verdict]
    set worst [lsort -decreasing -command {apply {{a b} {
      expr {abs([lindex $a 0]) < abs([lindex $b 0]) ? -1 : abs([lindex $a 0]) > abs([lindex $b 0])}
    }}} $outside]
    foreach item [lrange $worst 0 9] {
      lassign $item offset pin
      puts [format "port_skew:   %s %+.1f ps from the mean" $pin $offset]
    }
    lappend report [format "%s %s %d %.1f %.1f %.1f %d" $name $corner [llength $pins] $mean $earliest $latest [llength $outside]]
    if {[llength $outside] > 0} {
      incr failures
    }
  }
}

# Write the table and give the verdict
if {[info exists ::env(PORT_SKEW_REPORT)]} {
  set file [open $::env(PORT_SKEW_REPORT) w]
  puts $file "interface corner registers mean_ps earliest_ps latest_ps beyond"
  puts $file [join $report "\n"]
  close $file
}
if {$failures > 0} {
  puts "port_skew: FAIL, $failures interface corners with a port register beyond $limit ps of their mean"
  exit 1
}
puts "port_skew: pass, every port register within $limit ps of its interface's mean"
