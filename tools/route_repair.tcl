# After detailed routing: clock sinks across an SRAM, then hold on extracted wires

source [file join [file dirname [info script]] .. flow route_repair_clock.tcl]

# Routing moves the input port registers' clocks later than the estimate
# did, so hold is repaired again on the extracted layout with the router's
# own routed repair, to the flow's hold margin.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# Setup slack that the routed layout leaves goes to higher threshold voltages
source [file join [file dirname [info script]] .. flow route_repair_vt.tcl]
