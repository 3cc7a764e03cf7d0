# Constraints of one mode for hand-off

set mode $::env(SIGNOFF_MODE)
set_thread_count $::env(THREADS)

# Read the routed level at the slow and fast corners
source $::env(FLOW_DIR)/libraries.tcl
read_abstracts
read_timing_views {slow fast}
read_db $::env(ROUTED_DB)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# Read the mode on the built tree and write it out
# The port budgets then name the register nearest the mean clock arrival at both corners as
# their reference, so the written file needs no script of the sign-off command.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)
puts "sdc: $mode mode of $::env(DESIGN) written to $::env(SDC_OUT)"
