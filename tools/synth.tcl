# Synthesis of one level

set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set report   [file rootname $netlist]

set_thread_count $::env(THREADS)

# Read slow-corner libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
foreach module $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

# Hold instantiated clock gates
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] clock gate instances held"

read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SYNTH_SDC)

# Write the inner stages as hints for the equivalence check
synthesize -stages $report.stages
write_netlist -flat $netlist
write_register_record -flat $report.registers

report_results
report_design_area
report_cell_usage -flat
report_checks -path_count 5
