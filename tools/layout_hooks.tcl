# ------------------------------------------------------------------
# layout_hooks.tcl  laypnr commands that the layout scripts call
# ------------------------------------------------------------------

# The run record's end checks: timed, placement, power_grid and so on.
# The run then ends non-zero if one of them fails.
proc run_checks {checks} {
    check_run $checks
}

# Routability by a global route of a copy: {routable over_full_pct
# crowded_tracks}, the last two read from laypnr's verdict (GRT-9041),
# and the crowded places in REPORT.
proc trial_route {report} {
    with_output_to_variable verdict {
        set routable [check_routability -allow_congestion -report_file $report]
    }
    puts $verdict
    set over_full 0
    set crowded 0
    regexp {(\d+)% of the die asks for over 100%} $verdict -> over_full
    regexp {adds up to (\d+) tracks} $verdict -> crowded
    list $routable $over_full $crowded
}

# The clock trees from the clock ports. laypnr's tree builder trades
# skew for slack unless -max_skew bounds it; -max_slew is the slew
# limit on the tree's nets. The root nets get a non-default rule.
proc build_clock_tree {root_buf buf_list max_skew max_slew} {
    clock_tree_synthesis \
        -root_buf  $root_buf \
        -buf_list  $buf_list \
        -max_skew  $max_skew \
        -max_slew  $max_slew \
        -apply_ndr root_only
}
