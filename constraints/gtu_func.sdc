# Kniphofia-GTU, functional mode (ps, fF)

# Clock periods, in ps. core_clk runs at 1000 for the specification's 1.0 GHz part and at 909
# for its 1.1 GHz grade. fabric_clk runs at 2000 in the chip at both grades, but the testbench
# that gives sign-off its power workload clocks it at twice the core_clk period, and sign-off
# wants no clock faster there than in the SDC. The 1.1 GHz grade therefore times fabric_clk at
# 1818, which covers 2000. Each sign-off configuration passes both periods in its func mode,
# and the build passes the 1.1 GHz grade's.
proc clock_period { name low high } {
    if {![info exists ::env($name)]} {
        error "$name, a clock period in ps, is not set"
    }
    set period $::env($name)
    if {![string is double -strict $period] || $period < $low || $period > $high} {
        error "$name is $period, not a period in ps from $low to $high"
    }
    return $period
}
set core_period [clock_period CORE_CLK_PERIOD 500 1000]
set fabric_period [clock_period FABRIC_CLK_PERIOD 1000 2000]

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# Functional mode holds the scan enable and the reset bypass off, so shift paths are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports trig_*]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has only a typical view, so its own delays take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# links on core_clk
set link_inputs [get_ports {link*_valid link*_data[*]}]
set link_outputs [get_ports link*_ready]
set_input_delay {*}$core_outside -max 350 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 350 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# trigger word on core_clk
set trigger_outputs [get_ports {trig_valid trig_word[*]}]
set_output_delay {*}$core_outside -max 550 $trigger_outputs
set_output_delay {*}$core_outside -min 0 $trigger_outputs

# AHB on fabric_clk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_outside -max 900 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 900 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# test ports, idle in this mode, at 40% of their chain's clock
# Chains 0 to 17 hold core_clk flops and chains 18 and 19 fabric_clk flops.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set fabric_scan_inputs [get_ports {scan_in[18] scan_in[19]}]
set fabric_scan_outputs [get_ports {scan_out[18] scan_out[19]}]
set test_inputs [get_ports {scan_en test_mode}]
set core_test_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $core_test_budget [concat $core_scan_inputs $test_inputs]
set_input_delay {*}$core_outside -min 0 [concat $core_scan_inputs $test_inputs]
set_output_delay {*}$core_outside -max $core_test_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set fabric_test_budget [expr {0.4 * $fabric_period}]
set_input_delay {*}$fabric_outside -max $fabric_test_budget $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max $fabric_test_budget $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs

# resets
# Reset assertion reaches the flops and link<N>_ready through the synchronizers' clear pins, which
# the timer leaves out by default.
set ::sta_preset_clear_arcs_enabled 1

# Both resets assert asynchronously and are released through a synchronizer of their own clock,
# so they carry no input delay. A bound of one period of their own clock keeps them from drifting
# in layout.
set_max_delay $core_period -from [get_ports core_rst_n]
set_max_delay $fabric_period -from [get_ports fabric_rst_n]
# The release is synchronized, so the reset ports have no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# link<N>_ready is the ready register ANDed with the core reset level, so core_rst_n reaches the
# link outputs through the synchronizer's clear. Ready must be low at the first core_clk edge
# after the reset asserts, which leaves one period less the 350 ps link budget.
set_max_delay $core_period -from [get_ports core_rst_n] -to $link_outputs

# crossings between the asynchronous clocks
# Every path between core_clk and fabric_clk ends at a synchronizer or at data that a synchronized
# handshake qualifies. The bound of one core_clk period keeps the qualified data ahead of the
# two-flop request, and the hold check is meaningless between unrelated edges.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
