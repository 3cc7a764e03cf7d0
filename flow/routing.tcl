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
