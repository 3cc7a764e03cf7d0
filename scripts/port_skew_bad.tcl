# Late port register for the port skew check

source $::env(FLOW_DIR)/libraries.tcl
source $::env(LAYOUT_HOOKS)
source $::env(FLOW_DIR)/modes.tcl

read_abstracts
read_timing_views slow
read_db $::env(PORT_SKEW_GOOD_DB)
read_mode_constraints func

# Pick the register that op_in_data[0] ends at
set ends [lsort [lmap pin [get_fanout -from [get_ports {op_in_data[0]}] -endpoints_only -flat] { get_full_name $pin }]]
if {[llength $ends] == 0} {
  error "port_skew_bad: op_in_data\[0\] reaches no register"
}
set register [get_full_name [[get_pins [lindex $ends 0]] instance]]
set block [ord::get_db_block]
set inst [$block findInst $register]
set clock_pin [$inst findITerm CLK]
if {$clock_pin eq "NULL"} {
  error "port_skew_bad: $register has no CLK pin"
}

# Put four buffers between its clock net and its clock pin
# At the slow corner they take it about 90 ps behind the other registers of op_in.
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$inst getLocation] x y
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
for {set index 0} {$index < 4} {incr index} {
  set buffer [odb::dbInst_create $block $master port_skew_late$index]
  set output [odb::dbNet_create $block port_skew_late_net$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $output
}
$clock_pin connect $net
puts "port_skew_bad: $register clocked through 4 more buffers"

set file [open $::env(PORT_SKEW_BAD_NAME) w]
puts $file $register
close $file
write_db $::env(PORT_SKEW_BAD_DB)
