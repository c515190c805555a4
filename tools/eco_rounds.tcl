# rounds of repair on extracted wires
# Each round repairs setup, hold and the limits on wires extracted afresh, routes the changed nets again and
# is kept only if it gains. laypnr has this as one command of its own, so the top's ECO stage sources it here.
repair_routed_timing -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -rounds 10 -setup_margin 3 -hold_margin 5 -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
report_failing_paths -format tsv -file $::env(RESULTS)/6_final.failing.tsv
