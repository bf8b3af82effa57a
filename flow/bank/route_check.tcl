# ------------------------------------------------------------------
# route_check.tcl  Router rule check of the routed bank
# ------------------------------------------------------------------

# Markers of the router's own rule check, written to REPORT and counted
proc router_violations {report} {
    drt::check_drc -output_file $report
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}
