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
