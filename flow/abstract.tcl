# Slice abstract

set design  $::env(DESIGN)
set out     $::env(OUT_DIR)
set corner  $::env(CORNER)
set_thread_count $::env(THREADS)

# Read one corner only
# With several corners loaded, every view takes the slow clock-to-output, which hides
# hold at the top.
source $::env(FLOW_DIR)/libraries.tcl
source $::env(LAYOUT_HOOKS)
read_abstracts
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

# Write the port registers' clock latency
# The top's clock tree clocks each slice this much ahead of the top's own registers.
source $::env(FLOW_DIR)/clocks.tcl
lassign [clock_arrival [port_registers]] count mean earliest latest
set latency [open $out/${design}_$corner.latency w]
puts $latency [format "%.1f %.1f %.1f %d" $mean $earliest $latest $count]
close $latency
puts [format "abstract: %s port registers %d, clock latency %.1f ps mean, %.1f to %.1f ps" $corner $count $mean $earliest $latest]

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
  # Keep the shapes near the edges unbloated, so that the top's router sees where it can reach the pins
  # A fully blocked layer made every top wire that dropped onto a north pin short to the slice.
  # scripts/abstract_pins.py then joins each pin with the wire of its own net that runs on along it.
  layout_write_abstract $out/${design}_routed.lef
}
puts "abstract: $corner view written"
