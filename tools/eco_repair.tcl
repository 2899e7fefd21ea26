# Routed repair rounds of the ECO stage in laypnr, sourced by flow/eco.tcl (rules is its extraction rules file)

repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args [list -ext_model_file $rules]
