# gdc_1200_x4_irq functional mode (units ps and fF)
# The grade's constraints with the interrupt output added. The port budgets stay
# in picoseconds, as the neighbours' launch and wire times do not follow our clock.

set core_period 833
set apb_period 10000

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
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

# Scan shift and the test reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# West source interface
set src_inputs [get_ports {src_req_ready src_beat_valid src_beat_data[*]}]
set src_outputs [get_ports {src_req_valid src_req_row[*] src_req_word[*] src_req_len[*] src_beat_ready}]
set_input_delay {*}$core_outside -max 424 $src_inputs
set_input_delay {*}$core_outside -min 0 $src_inputs
set_output_delay {*}$core_outside -max 424 $src_outputs
set_output_delay {*}$core_outside -min 0 $src_outputs

# East output interface
set pix_outputs [get_ports {pix_valid pix_data[*] pix_x[*] pix_y[*] pix_last}]
set_input_delay {*}$core_outside -max 470 [get_ports pix_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pix_ready]
set_output_delay {*}$core_outside -max 376 $pix_outputs
set_output_delay {*}$core_outside -min 0 $pix_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Interrupt, from a flop in pclk to the SoC's interrupt controller, with half
# the APB period as its budget
set_output_delay {*}$apb_outside -max [expr {$apb_period / 2.0}] [get_ports irq]
set_output_delay {*}$apb_outside -min 0 [get_ports irq]

# Scan chain ends, half of their own clock's period
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {$core_period / 2.0}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {$core_period / 2.0}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max [expr {$apb_period / 2.0}] [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max [expr {$apb_period / 2.0}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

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
# rst_n and presetn assert at any time and release through the reset
# synchronizers, so they get a bound of one core period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The synchronized APB reset also forces the APB outputs and irq low as it
# asserts. That path ends outside at the port's budget, so it gets one APB
# period in all.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn] -to [concat $apb_outputs [get_ports irq]]
