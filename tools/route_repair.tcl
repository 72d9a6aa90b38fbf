# After detailed routing: clock sinks across an SRAM, then hold on extracted wires

source [file join [file dirname [info script]] .. flow route_repair_clock.tcl]

# Repair on global routes aimed 20 ps past zero, and the routed layout still
# gave the input port registers 2 to 7 ps. Routing moves their clocks later
# than the estimate did, so hold is repaired again on the extracted layout
# with the router's own routed repair. Sign-off read those ends about 5 ps
# worse than this extraction, hence 15.
repair_routed_timing -hold_margin 15 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
