# Operand staging unit constraints

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
set core_period 740.7
if {$mode eq "shift"} {
  set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
set register_period 5000
if {$mode eq "shift"} {
  set register_period 10000
}
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en and scan_mode low in func and mbist and high in shift, the only mode that shifts the chains.
set test_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports {scan_en scan_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {op_in_ready el_out_* acc_in_ready}]
set_load 10 [get_ports {acc_out_valid acc_out_data* acc_out_scale* acc_out_last}]
set_load 5 [get_ports {reg_ack reg_rdata* scan_out*}]
set_max_transition 200 [current_design]

# Port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# West operand and scale in (300 ps)
set operand_inputs [get_ports {op_in_valid op_in_data* op_in_scale* op_in_operand op_in_format}]
set_input_delay {*}$core_edge -max 300 $operand_inputs
set_input_delay {*}$core_edge -min 0 $operand_inputs
set_output_delay {*}$core_edge -max 300 [get_ports op_in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports op_in_ready]

# West accumulator out (370 ps)
set requantized_outputs [get_ports {acc_out_valid acc_out_data* acc_out_scale* acc_out_last}]
set_output_delay {*}$core_edge -max 370 $requantized_outputs
set_output_delay {*}$core_edge -min 0 $requantized_outputs
set_input_delay {*}$core_edge -max 370 [get_ports acc_out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports acc_out_ready]

# East element and scale out (260 ps)
set element_outputs [get_ports {el_out_valid el_out_data* el_out_scale* el_out_operand el_out_format el_out_last el_out_ref*}]
set_output_delay {*}$core_edge -max 260 $element_outputs
set_output_delay {*}$core_edge -min 0 $element_outputs
set_input_delay {*}$core_edge -max 260 [get_ports el_out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports el_out_ready]

# East accumulator in (260 ps)
set accumulator_inputs [get_ports {acc_in_valid acc_in_data* acc_in_aref* acc_in_bref* acc_in_afree acc_in_bfree acc_in_release}]
set_input_delay {*}$core_edge -max 260 $accumulator_inputs
set_input_delay {*}$core_edge -min 0 $accumulator_inputs
set_output_delay {*}$core_edge -max 260 [get_ports acc_in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports acc_in_ready]

# Register port (2.5 ns on reg_clk)
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_edge -max 2500 $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_edge -max 2500 $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# Scan chains
# In shift the tester gets 3 ns of the 10 ns period on each side, which leaves the top 7 ns for
# the run from a north pin to the slices and back.
# The register port's flops form the chain from scan_in[0] to scan_out[0], which shifts on
# reg_clk, so those two pins take the same budget against reg_clk and stay out of the crossing
# bounds below. The tester drives both clocks in shift.
if {$mode eq "shift"} {
  set core_scan_inputs {}
  foreach port [get_ports scan_in*] {
    if {[get_full_name $port] ne "scan_in\[0\]"} {
      lappend core_scan_inputs $port
    }
  }
  set core_scan_outputs {}
  foreach port [get_ports scan_out*] {
    if {[get_full_name $port] ne "scan_out\[0\]"} {
      lappend core_scan_outputs $port
    }
  }
  set_input_delay {*}$core_edge -max 3000 $core_scan_inputs
  set_input_delay {*}$core_edge -min 0 $core_scan_inputs
  set_output_delay {*}$core_edge -max 3000 $core_scan_outputs
  set_output_delay {*}$core_edge -min 0 $core_scan_outputs
  set_input_delay {*}$register_edge -max 3000 [get_ports {scan_in[0]}]
  set_input_delay {*}$register_edge -min 0 [get_ports {scan_in[0]}]
  set_output_delay {*}$register_edge -max 3000 [get_ports {scan_out[0]}]
  set_output_delay {*}$register_edge -min 0 [get_ports {scan_out[0]}]
} else {
  # Bound scan_in to one shift period, because func and mbist hold scan_en low and the pin carries no data there.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
  # Skip hold from scan_in for the same reason. Shift mode checks it.
  set_false_path -hold -from [get_ports scan_in*]
  # Bound scan_out to one shift period, because it only carries data while scan_en is high.
  set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
  # Skip hold to scan_out for the same reason. Shift mode checks it.
  set_false_path -hold -to [get_ports scan_out*]
}

# Resets
# Bound rst_n to one core period. The pin is asynchronous and feeds only its two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Skip hold from rst_n, which has no clock to hold against.
set_false_path -hold -from [get_ports rst_n]
# Bound reg_rst_n to one core period. The pin is asynchronous and feeds only two-flop synchronizers, on reg_clk and on clk.
set_max_delay $core_period -ignore_clock_latency -from [get_ports reg_rst_n]
# Skip hold from reg_rst_n, which has no clock to hold against.
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossing
# Bound every path from reg_clk to clk to one core period. These are the request synchronizer and
# the address and data that it qualifies, which are held stable for the two cycles the request
# takes to cross, so the bound keeps their skew well inside that window.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Bound every path from clk to reg_clk to one core period: the acknowledge synchronizer and the read data that it qualifies.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Skip hold from reg_clk to clk, because the clocks are asynchronous and the synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Skip hold from clk to reg_clk for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
