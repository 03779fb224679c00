# rre_eco scan shift mode, as the base's (times in ps, loads in fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]

# AXI4-Lite clock
# test_mode holds the ICG open, so the AXI registers shift on every edge of clk.
# Naming the gated clock keeps them timed where a timer stops at the held enable.
create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 3} \
    [get_pins u_clocks.u_axil_gate.u_icg/GCLK]

# Ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 26 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]

# Mode
# Every flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers and opens the AXI clock gate.
set_case_analysis 1 [get_ports test_mode]

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram views are typical only, so their own delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay \
    [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay \
    [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram7_256x32}]

# Every port has 4 ns of the 10 ns cycle outside, from the mean clock arrival.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axil_edge [at_mean_arrival axil_clk]

# Core ports
set core_in [get_ports {req_valid req_data[*] cnp_valid cnp_data[*] seg0_credit seg1_credit
                         axil_phase scan_in[*]}]
set core_out [get_ports {req_ready cnp_ready seg0_valid seg0_cmd[*] seg1_valid seg1_cmd[*]
                          scan_out[*]}]
set_input_delay {*}$core_edge -max 4000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 4000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# AXI4-Lite ports
set axil_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                         s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                          s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$axil_edge -max 4000 $axil_in
set_input_delay {*}$axil_edge -min 0 $axil_in
set_output_delay {*}$axil_edge -max 4000 $axil_out
set_output_delay {*}$axil_edge -min 0 $axil_out

# Resets
# The tester holds both reset pins inactive while it shifts. In test mode the
# pins reach the flip-flops and the gated ready and valid outputs directly, so
# a free pin would meet the 4 ns output budget through a path that never
# switches in this mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports axil_rst_n]
