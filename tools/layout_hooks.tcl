# Layout tool hooks

# Build the clock trees with bounds on skew and on the slew at the sinks,
# from the clocks' sources or, if nets are given, on those nets alone
proc build_clock_tree {buffers root max_skew max_slew {nets {}}} {
    set options {}
    if {[llength $nets]} { lappend options -clk_nets $nets }
    clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $max_skew -max_slew $max_slew {*}$options
}

# Repair setup and hold on extracted routes, routing and extracting again
# after each round and taking back rounds that lose. With missed_only, hold
# repair pads only the ends that miss the hold margin.
proc repair_routed {setup_margin hold_margin rules {missed_only 0}} {
    set hold_args {}
    if {$missed_only} { lappend hold_args -hold_missed_only }
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -hold_args $hold_args
}

# Repair setup, then hold at the ends that miss the hold margin alone
proc repair_setup_and_missed_hold {setup_margin hold_margin} {
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only
}

# Write the router's markers into a report without routing
proc check_routes {report} {
    detailed_route -check_only -output_drc $report
}

# Mend the markers left on the routes and return how many remain
proc mend_routes {} {
    return [finish_route]
}

# Count opens and dead ends of the wiring, by metal alone
proc count_wiring_faults {} {
    return [check_wiring]
}
