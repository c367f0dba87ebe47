# Hold repair and its report, shared by the repair after the tree and the
# global route

# The kit's delay cells (HB*xp67) give about 34 ps at FF in 1.4 times the area
# of a BUFx2, which gives 13 ps. The platform bars every *xp* cell for its weak
# drive, so they are opened for this pass alone. A delay cell is slow at SS
# too, and the repair leaves an endpoint whose setup can't take one, so a
# second pass with buffers only finishes it.
proc repair_hold {margin} {
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
    repair_timing -hold -hold_margin $margin -verbose
    restrict_cells
    repair_timing -hold -hold_margin $margin -verbose
}

# Hold slack at FF of every endpoint under 40 ps, for comparison with
# sign-off's slacks when the repair margins are set
proc write_hold_endpoints {stage} {
    global build
    set out [open $build/reports/${stage}_hold_endpoints.tsv w]
    puts $out "endpoint\tslack_ps"
    foreach path_end [sta::find_timing_paths -path_delay min -scenes ff -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 40 -sort_by_slack] {
        puts $out [format "%s\t%.2f" [get_full_name [$path_end pin]] [expr {1e12 * [$path_end slack]}]]
    }
    close $out
}
