# Kniphofia-GTU, layout repair after the clock tree (ps, fF)

source [file join [file dirname [info script]] gtu_func.sdc]

# The functional mode holds scan_en at 0, which leaves every shift path (a flop's output into the
# next SI, scan_in into the first) without a hold check. Repair needs those checks, so scan_en is
# left free here. Sign-off still times each mode with its own case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en itself is a constant in both sign-off modes, so its own paths to the SE and clock gate
# test-enable pins are never timed there. Here they would be timed at the functional period.
set_false_path -from [get_ports scan_en]

# Sign-off read the scan inputs' hold 18.7 ps worse than the routed flow did,
# on paths into gated ingress registers, so repair sees them 20 ps earlier.
set_input_delay {*}$core_outside -min -20 $core_scan_inputs
set_input_delay {*}$fabric_outside -min -20 $fabric_scan_inputs

# Sign-off read the link inputs' hold 11.3 ps worse at FF than the routed flow
# did (link2_data[47] into its port register, run signoff-1.2), so repair sees
# them 12 ps earlier.
set_input_delay {*}$core_outside -min -12 $link_inputs
