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

# Hold repair aimed at the margin alone, with the delay cells in
# DELAY_CELLS freed for it and the cells in KEPT_CELLS left as they
# are. By default laypnr keeps more in hand at ends that already meet
# the margin, whatever the margin is: on the top's paths out of the
# banks it padded to about 60 ps at a margin of 15 ps or of 0.
proc repair_hold {margin delay_cells kept_cells} {
    if {[llength $delay_cells]} {
        unset_dont_use $delay_cells
    }
    if {[llength $kept_cells]} {
        set_dont_touch $kept_cells
    }
    repair_timing -hold -hold_margin $margin -hold_missed_only
    if {[llength $kept_cells]} {
        unset_dont_touch $kept_cells
    }
    if {[llength $delay_cells]} {
        set_dont_use $delay_cells
    }
}

# Slew repair by the limits of the Liberty views and the constraints
# alone. laypnr otherwise sharpens edges on nets into and among
# hardened blocks to a limit of its own (RSZ-9972, RSZ-9976). The
# setting stays in the database; it also steers the clock tree builder.
proc repair_edges_by_limits {} {
    set_signoff_parts -noise_cures 0
}

# Hold repair on the routed layout's extracted wires: laypnr repairs,
# routes the changed nets and extracts again, for a few rounds, and
# takes back a round that loses. Setup is held at zero, so that only
# hold moves. DELAY_CELLS and KEPT_CELLS as for repair_hold; an empty
# DELAY_CELLS frees none.
proc repair_routed_hold {margin delay_cells kept_cells rules signal_layers} {
    lassign [split $signal_layers -] bottom top
    if {[llength $delay_cells]} {
        unset_dont_use $delay_cells
    }
    if {[llength $kept_cells]} {
        set_dont_touch $kept_cells
    }
    repair_routed_timing -hold_margin $margin -skip_layers -skip_antennas \
        -extract_args [list -ext_model_file $rules] \
        -hold_args {-hold_missed_only} \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
    if {[llength $kept_cells]} {
        unset_dont_touch $kept_cells
    }
    if {[llength $delay_cells]} {
        set_dont_use $delay_cells
    }
}
