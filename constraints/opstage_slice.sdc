# Slice constraints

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

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros, which have a typical view only
set sram_cells [get_lib_cells */fakeram7_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Grow the macros' setup and hold times by 10% too. The timer applies the early derate to hold
# checks, so both sides get 1.10 (50 ps of hold becomes 55).
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Hold scan_en and scan_mode low in func and mbist and high in shift, the only mode that shifts the chains.
# The flow's view mode leaves them free, because the slice's timing views must carry the arcs of
# both the functional and the scan paths for the top's three modes.
if {$mode ne "view"} {
  set test_level [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $test_level [get_ports {scan_en scan_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 200 [current_design]

# Port budgets
# Every slice port is registered inside the slice and meets a station register beside it. An
# input delay of 300 ps covers the station's clock-to-q (about 120 ps for a scan flop at the
# slow corner), a short repeated wire to the pin and 30 ps of skew to the mean arrival, and
# leaves the slice 416 ps (740.7 - 25 - 300) to its input register. An output delay of 400 ps
# covers the wire, the station's enable logic and setup, and leaves the slice 316 ps of
# clock-to-q and wire. Both holds count from 0 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget 300
set output_budget 400

# West inputs, operand beats and the requantized beats' stop
set west_inputs [get_ports {op_valid op_operand op_format op_data* sc_word* q_hold}]
set_input_delay {*}$outside -max $input_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# West outputs, ingress holds and requantized beats
set west_outputs [get_ports {op_hold_a op_hold_b q_valid q_data* q_scale* q_last}]
set_output_delay {*}$outside -max $output_budget $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# East inputs, accumulator beats and the element beats' stop
set east_inputs [get_ports {acc_valid acc_data* acc_aref* acc_bref* acc_afree acc_bfree acc_release el_hold}]
set_input_delay {*}$outside -max $input_budget $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs

# East outputs, element beats and accumulator hold
set east_outputs [get_ports {el_valid el_data* el_scale* el_operand el_format el_last el_ref* acc_hold acc_error}]
set_output_delay {*}$outside -max $output_budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# BIST command and results
set bist_inputs [get_ports {bist_start bist_sel*}]
set_input_delay {*}$outside -max $input_budget $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs
set bist_outputs [get_ports {bist_busy bist_refused bist_done bist_fail bist_fail_addr*}]
set_output_delay {*}$outside -max $output_budget $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# Reset from the top's synchronized tree
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains
# In shift the top passes scan data straight through to the slice, so each side gets half the
# 10 ns shift period.
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
  set_input_delay {*}$outside -min 0 [get_ports scan_in*]
  set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
} elseif {$mode eq "view"} {
  set_input_delay {*}$outside -max $input_budget [get_ports {scan_in* scan_en scan_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en scan_mode}]
  set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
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
