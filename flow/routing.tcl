# Router reports

# Count the violations in a report of the detailed router
# The router writes the report even when it is clean, so a missing report stops the stage.
proc router_violations {report_file} {
  if {![file exists $report_file]} {
    error "no router report $report_file"
  }
  set violations 0
  set report [open $report_file]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
  return $violations
}

# End a stage on the routed database
# Counts the router's violations in the stage's report and prints them with the worst setup and
# hold slack at both corners, then writes the stage's database; a stage with violations keeps
# its database apart and stops, so that make never takes it for a finished stage.
proc finish_routed_stage {stage drc_report} {
  set violations [router_violations $drc_report]
  puts "$stage: $violations router violations"
  foreach corner {slow fast} {
    puts [format "%s: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  if {$violations > 0} {
    write_db $::env(OUT_DIR)/${stage}_failed.odb
    error "$stage: $violations router violations left, see $drc_report"
  }
  write_db $::env(OUT_DIR)/$stage.odb
}
