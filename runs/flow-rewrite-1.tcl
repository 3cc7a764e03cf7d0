# Probe of flow-rewrite-1: the routed repair's two delay cell steps before and after the rewrite
# Opens the routed top as the routed repair does, reads flow/modes.tcl as it stood at commit
# b68260f (from git) and as it stands now, each into a namespace of its own, and runs both
# versions of drop_spare_hold_cells and shrink_spare_hold_cells for each setup margin given. The
# edits they would make (remove_buffers, replace_cell) are recorded instead of made, so that both
# versions see the same layout. The probe stops with an error if the two versions ask for
# different edits or print different lines, or if no margin leads to any edit, since two empty
# records would prove nothing.

source $::env(FLOW_DIR)/stage.tcl
open_stage {slow fast} $::env(INPUT_DB)
layout_repair_settings
extract_parasitics -ext_model_file $::env(RCX_RULES)

set before_file [file join $::env(PROBE_DIR) modes_b68260f.tcl]
set file [open $before_file w]
puts -nonewline $file [exec git show b68260f:flow/modes.tcl]
close $file
namespace eval before [list source $before_file]
namespace eval after [list source $::env(FLOW_DIR)/modes.tcl]
read_mode_constraints func

# Record the edits and printed lines instead of making the edits
set ::probe_record {}
proc remove_buffers {args} { lappend ::probe_record [list remove_buffers {*}$args] }
proc replace_cell {cell lib_cell} {
  lappend ::probe_record [list replace_cell [get_full_name $cell] [get_name $lib_cell]]
}
rename puts probe_puts
proc puts {args} {
  if {[llength $args] == 1} {
    lappend ::probe_record [list puts {*}$args]
  }
  probe_puts {*}$args
}

set edits 0
set differ 0
foreach margin $::env(PROBE_MARGINS) {
  foreach step {drop_spare_hold_cells shrink_spare_hold_cells} {
    set records {}
    foreach version {before after} {
      set ::probe_record {}
      ::${version}::$step $margin 20
      lappend records $::probe_record
    }
    lassign $records before after
    set count [llength [lsearch -all -not -index 0 $before puts]]
    incr edits $count
    set same [expr {$before eq $after}]
    if {!$same} {
      incr differ
    }
    probe_puts [format "probe: %s within %s ps: %d edits asked for before; %s after" $step $margin \
      $count [expr {$same ? "the same" : "DIFFERENT"}]]
  }
}
if {$differ > 0} {
  error "probe: $differ runs differ"
}
if {$edits == 0} {
  error "probe: no margin led to an edit"
}
probe_puts "probe: every run the same"
