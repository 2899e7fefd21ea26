# Tufa-CRT scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# Scan enable is held high, so every flop loads from its scan input and the memories stay idle.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high for the whole scan test, so the register files' read data comes from their
# bypass.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The register file has a typical view only, so its delays take 10% each way and its setup and
# hold checks both grow by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# clk: every port but the AHB-Lite slave and scan chain 15
set core_inputs [get_ports {req_valid req_data[*] ret_valid ret_data[*] gnt_ready pld_in[*] rst_n scan_en
    test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {req_ready ret_ready gnt_valid gnt_data[*] pld_out[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# hclk: AHB-Lite slave, reset, scan chain 15
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
    ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] hresetn scan_in[15]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[15]}]
set_input_delay {*}$fabric_outside -max 2000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 2000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# asynchronous resets
# Both resets are asynchronous at the pin and enter through two-stage synchronizers, so one
# shift period bounds their wire to the first stage.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# The synchronizers settle a late reset edge, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# clock domain crossings
# No chain mixes the two clocks. The functional crossings stay asynchronous and are bounded by
# one shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Their data is held by the handshake, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from hclk to clk.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Held stable by the same handshake.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
