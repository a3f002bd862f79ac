# =============================================================================
# shift.sdc  Scan shift constraints at 25 MHz
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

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

# Scan enable high, so every flop takes SCD and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Scan mode high, so rst_n drives the compute-domain resets directly
set_case_analysis 1 [get_ports scan_mode]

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
# clk ports, tester timing a quarter of the period
# -----------------------------------------------------------------------------

set clk_inputs  [get_ports {bf_valid bf_data* bf_line* bf_pulse* up_ready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {bf_ready up_valid up_data* up_line* up_last
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_arrival -max 10.0 $clk_inputs
set_input_delay  {*}$clk_arrival -min 0.0  $clk_inputs
set_output_delay {*}$clk_arrival -max 10.0 $clk_outputs
set_output_delay {*}$clk_arrival -min 0.0  $clk_outputs

# -----------------------------------------------------------------------------
# hclk ports, tester timing a quarter of the period
# -----------------------------------------------------------------------------

set hclk_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
                             hresetn scan_in[7]}]
set hclk_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[7]}]
set_input_delay  {*}$hclk_arrival -max 10.0 $hclk_inputs
set_input_delay  {*}$hclk_arrival -min 0.0  $hclk_inputs
set_output_delay {*}$hclk_arrival -max 10.0 $hclk_outputs
set_output_delay {*}$hclk_arrival -min 0.0  $hclk_outputs

# -----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# -----------------------------------------------------------------------------

# In scan mode rst_n bypasses the reset synchronizers and clears flops of
# both clocks, so its delay is bounded and its hold check is dropped. The
# tester holds it inactive while the chains shift.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Every chain stays in one clock domain. The functional crossings still go
# through the request and acknowledge synchronizers, so they are bounded
# below one clk period and not held.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
