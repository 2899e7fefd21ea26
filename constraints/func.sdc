# Tufa-CRT functional mode (ps, fF)

# clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# Scan enable is held low so that the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]
# Test mode is tied low in function, so the register files' read data reaches the decoders and
# their scan bypass is never timed.
set_case_analysis 0 [get_ports test_mode]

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

# clk: requests
set_input_delay {*}$core_outside -max 333 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core_outside -max 333 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]

# clk: credit returns
set_input_delay {*}$core_outside -max 417 [get_ports {ret_valid ret_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {ret_valid ret_data[*]}]
set_output_delay {*}$core_outside -max 417 [get_ports ret_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ret_ready]

# clk: grants
set_input_delay {*}$core_outside -max 375 [get_ports gnt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports gnt_ready]
set_output_delay {*}$core_outside -max 375 [get_ports {gnt_valid gnt_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {gnt_valid gnt_data[*]}]

# clk: payload bus
set_input_delay {*}$core_outside -max 417 [get_ports {pld_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {pld_in[*]}]
set_output_delay {*}$core_outside -max 417 [get_ports {pld_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pld_out[*]}]

# clk: reset, scan
set core_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 417 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 417 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# hclk: AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
    ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# hclk: reset, scan chain 15
set_input_delay {*}$fabric_outside -max 417 [get_ports {hresetn scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {hresetn scan_in[15]}]
set_output_delay {*}$fabric_outside -max 417 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# asynchronous resets
# Both resets are asynchronous at the pin and enter through two-stage synchronizers, so one
# core period bounds their wire to the first stage.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# The synchronizers settle a late reset edge, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# clock domain crossings
# Every clk to hclk path is a synchronizer input or data that a handshake holds for several
# destination cycles. One core period bounds the skew between its bits.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The handshake holds that data stable, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The request and its data cross from hclk to clk the same way.
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Held stable by the same handshake.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
