# Tree repair on the routed wires in laypnr, sourced by flow/eco.tcl (rules is its extraction rules file)

repair_clock_tree -max_skew $::env(ECO_CLOCK_SKEW) -rounds $::env(ECO_CLOCK_ROUNDS) -more_rounds \
    -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)] \
    -extract_args [list -ext_model_file $rules]
