# rre_eco functional mode, 1.20 GHz (times in ps, loads in fF)

# Core clock
create_clock -name clk -period 833 [get_ports clk]

# AXI4-Lite clock
# The ICG passes every other pulse of clk, so axil_clk rises on edge 1 of clk,
# falls on edge 2 and rises again on edge 5. AXI-to-core paths then get one core period.
create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clocks.u_axil_gate.u_icg/GCLK]

# Ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 25 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]

# Mode
# Scan shift is off in functional use.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizers and the AXI clock gate's enable flop are in the path.
set_case_analysis 0 [get_ports test_mode]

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

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axil_edge [at_mean_arrival axil_clk]

# West: requests and CNPs from the receive parser
set west_in [get_ports {req_valid req_data[*] cnp_valid cnp_data[*]}]
set west_out [get_ports {req_ready cnp_ready}]
set_input_delay {*}$core_edge -max 333 $west_in
set_input_delay {*}$core_edge -min 0 $west_in
set_output_delay {*}$core_edge -max 333 $west_out
set_output_delay {*}$core_edge -min 0 $west_out

# East: segment commands and credit returns of the packet builder
set east_in [get_ports {seg0_credit seg1_credit}]
set east_out [get_ports {seg0_valid seg0_cmd[*] seg1_valid seg1_cmd[*]}]
set_input_delay {*}$core_edge -max 375 $east_in
set_input_delay {*}$core_edge -min 0 $east_in
set_output_delay {*}$core_edge -max 375 $east_out
set_output_delay {*}$core_edge -min 0 $east_out

# North: AXI4-Lite, half of its own period
set axil_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                         s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                          s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$axil_edge -max 833 $axil_in
set_input_delay {*}$axil_edge -min 0 $axil_in
set_output_delay {*}$axil_edge -max 833 $axil_out
set_output_delay {*}$axil_edge -min 0 $axil_out

# North: phase of the divided clock
set_input_delay {*}$core_edge -max 417 [get_ports axil_phase]
set_input_delay {*}$core_edge -min 0 [get_ports axil_phase]

# South: scan chains
set_input_delay {*}$core_edge -max 417 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 417 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# Resets
# Both resets are asynchronous pins that each land in a two-flop synchronizer, so
# they get a bound of one core period from the pin instead of a clocked budget.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
# The synchronizers settle a late edge, so no hold check applies from the reset pins.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
