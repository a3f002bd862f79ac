# =============================================================================
# func.sdc  Functional mode constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period 8.695 [get_ports clk]
create_clock -name hclk -period 20.0  [get_ports hclk]

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -setup 0.6  [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan enable low, so every flop takes D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# Scan mode low, so the reset synchronizers drive the compute-domain resets
set_case_analysis 0 [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {up_valid up_data* up_line* up_last}]

source /opt/signoff/sdc.tcl
set clk_arrival  [at_mean_arrival clk]
set hclk_arrival [at_mean_arrival hclk]

# -----------------------------------------------------------------------------
# clk interfaces
# -----------------------------------------------------------------------------

# Beamformer stream
set_input_delay  {*}$clk_arrival -max 3.5 [get_ports {bf_valid bf_data* bf_line* bf_pulse*}]
set_input_delay  {*}$clk_arrival -min 0.0 [get_ports {bf_valid bf_data* bf_line* bf_pulse*}]
set_output_delay {*}$clk_arrival -max 3.5 [get_ports bf_ready]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports bf_ready]

# Uplink stream
set_input_delay  {*}$clk_arrival -max 4.3 [get_ports up_ready]
set_input_delay  {*}$clk_arrival -min 0.0 [get_ports up_ready]
set_output_delay {*}$clk_arrival -max 4.3 [get_ports {up_valid up_data* up_line* up_last}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports {up_valid up_data* up_line* up_last}]

# Scan chains 0 to 6, idle in this mode, a quarter of the period
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_arrival -max 2.2 $clk_scan_in
set_input_delay  {*}$clk_arrival -min 0.0 $clk_scan_in
set_output_delay {*}$clk_arrival -max 2.2 $clk_scan_out
set_output_delay {*}$clk_arrival -min 0.0 $clk_scan_out

# -----------------------------------------------------------------------------
# hclk interfaces
# -----------------------------------------------------------------------------

# AHB-Lite
set_input_delay  {*}$hclk_arrival -max 9.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay  {*}$hclk_arrival -min 0.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$hclk_arrival -max 9.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$hclk_arrival -min 0.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# Bus reset, released by the fabric on an hclk edge and timed as recovery
set_input_delay  {*}$hclk_arrival -max 9.0 [get_ports hresetn]
set_input_delay  {*}$hclk_arrival -min 0.0 [get_ports hresetn]

# Scan chain 7, idle in this mode, with the budget of the clk chains
set_input_delay  {*}$hclk_arrival -max 2.2 [get_ports {scan_in[7]}]
set_input_delay  {*}$hclk_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_arrival -max 2.2 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_arrival -min 0.0 [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# -----------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through a two-flop reset
# synchronizer in each clock domain, so only its delay to those flops is
# bounded and its hold check is dropped.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The request and the held address and data reach clk through the request
# synchronizer, so the path is bounded below one clk period and not held.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The acknowledge and the held read data reach hclk through the acknowledge
# synchronizer, so the path is bounded below one clk period and not held.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
