# ---------------------------------------------------------------------------
# seabreeze_tmo_shift.sdc : scan shift mode constraints
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The tester drives both clock ports from one 25 MHz source, so paths
# between the two clocks are timed as synchronous.
create_clock -name core_clk    -period 40.0 [get_ports core_clk]
create_clock -name s_axis_aclk -period 40.0 [get_ports s_axis_aclk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------------------
# Test ports
# ---------------------------------------------------------------------------
# Shift holds scan_mode and scan_en high, so the resets come straight from
# the ports and every flop loads its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drive and load
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------------------
# Variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate of the cells.
set sram_masters [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late  1.10 -cell_delay $sram_masters

# The SRAM views limit address and mask slew to 0.04 ns, which no cell can
# drive. Those pins are held to this design limit, the cells' own, instead.
set_max_transition 1.5 [current_design]

# ---------------------------------------------------------------------------
# Ports, 40% of the shift period
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_clock   [at_mean_arrival core_clk]
set stream_clock [at_mean_arrival s_axis_aclk]

set stream_inputs  [get_ports {s_axis_aresetn s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid scan_in[7]}]
set stream_outputs [get_ports {s_axis_tready scan_out[7]}]
set core_inputs    [get_ports {core_rst_n scan_mode scan_en m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs   [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$stream_clock -max 16.0 $stream_inputs
set_input_delay  {*}$stream_clock -min  0.0 $stream_inputs
set_output_delay {*}$stream_clock -max 16.0 $stream_outputs
set_output_delay {*}$stream_clock -min  0.0 $stream_outputs
set_input_delay  {*}$core_clock   -max 16.0 $core_inputs
set_input_delay  {*}$core_clock   -min  0.0 $core_inputs
set_output_delay {*}$core_clock   -max 16.0 $core_outputs
set_output_delay {*}$core_clock   -min  0.0 $core_outputs

# ---------------------------------------------------------------------------
# Functional crossings
# ---------------------------------------------------------------------------
set sync_inputs       [get_pins -hierarchical *sync_stage1_q*/D]
set fifo_words        [get_cells -hierarchical *g_word*word_q*]
set reset_sync_clears [get_pins -hierarchical {*_reset_sync.sync_stage*/RESET_B *_reset_stream_sync.sync_stage*/RESET_B}]

# Paths between the two clocks end only at functional inputs, which the
# scan flops ignore while scan_en is high, and the two clock trees are not
# balanced against each other. Their hold check is cut, and setup stays timed.
set_false_path -hold -to $sync_inputs
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]    -to $reset_sync_clears
set_false_path -hold -from [get_clocks s_axis_aclk] -to $reset_sync_clears
