# Slice abstract

set design  $::env(DESIGN)
set out     $::env(OUT_DIR)
set corner  $::env(CORNER)
set_thread_count $::env(THREADS)

# Read one corner only
# With several corners loaded, the fast view takes the slow clock-to-output.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACE_DB)

# Read constraints without driving cells
# write_timing_model counts the clock port's driving cell into every arc, so the
# command is dropped here, also in files that the SDC sources.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_unused set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
puts "abstract: $corner view written"
