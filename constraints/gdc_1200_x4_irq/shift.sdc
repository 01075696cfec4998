# gdc_1200_x4_irq scan shift mode (units ps and fF)
# The shift mode of gdc; the crossings keep the grade's core period as their bound.

set shift_period 10000
set core_period 833

# Clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The memories have only a typical view, so their own delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# Shift mode: every flop takes its scan input and the reset pins drive the
# resets directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set half_period [expr {$shift_period / 2.0}]

# Ports of the core clock
set core_inputs [get_ports {src_req_ready src_beat_valid src_beat_data[*] pix_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {src_req_valid src_req_row[*] src_req_word[*] src_req_len[*] src_beat_ready pix_valid pix_data[*] pix_x[*] pix_y[*] pix_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $half_period $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $half_period $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ports of the APB clock
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[8]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[8]}]
set_input_delay {*}$apb_outside -max $half_period $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $half_period $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Crossings between clk and pclk
# Start handshake, status synchronizers and configuration capture. Every path
# between the two clocks ends at a first synchronizer stage or at a shadow
# register that loads only after the synchronized start, so each is bounded by
# one core period, to keep the bits of a word together, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous resets
# With test_mode set, each reset pin drives the flops' resets and the gates
# that hold every valid and ready low, with no synchronizer between. The pins
# are held still through shift and change only between scan loads, so they are
# timed as asynchronous inputs: one shift period to any flop or port, and no
# hold check. Timed from a clock at half the period each way, the path from a
# reset pin through those gates to pix_valid, src_req_valid, src_beat_ready or
# apb_pready would have no time at all.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
