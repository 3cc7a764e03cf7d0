# Slice abstract

set design  $::env(DESIGN)
set out     $::env(OUT_DIR)
set corner  $::env(CORNER)
set_thread_count $::env(THREADS)

# Read one corner only
# With several corners loaded, every view takes the slow clock-to-output, which hides
# hold at the top.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ROUTED_DB)
read_spef $::env(SPEF)

# Read constraints without driving cells
# write_timing_model counts the clock port's driving cell into every arc, so the
# command is dropped here, also in files that the SDC sources.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
rename set_driving_cell {}
rename set_driving_cell_unused set_driving_cell

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# Report the clock latency that the view gives
report_clock_latency
set view [open $out/${design}_$corner.lib]
set text [read $view]
close $view
foreach kind {min max} {
  if {[regexp "timing_type : ${kind}_clock_tree_path;.*?values\\(\"(\[^\"\]+)\"" $text -> values]} {
    puts "abstract: $corner ${kind}_clock_tree_path $values"
  }
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
puts "abstract: $corner view written"
