# ---------------------------------------------------------------------------
# seabreeze_tmo_func.sdc : functional mode constraints
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk    -period  9.434 [get_ports core_clk]
create_clock -name s_axis_aclk -period 13.468 [get_ports s_axis_aclk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------------------
# Test ports
# ---------------------------------------------------------------------------
# Scan is off in func, so the reset synchronizers and the clock gates work.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# drive. Those pins are held to this design limit, the cells' own, instead,
# and the layout's copy of the views keeps them to 0.5 ns.
set_max_transition 1.5 [current_design]

# ---------------------------------------------------------------------------
# Stream interface, s_axis_aclk
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set stream_clock  [at_mean_arrival s_axis_aclk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]

set_input_delay  {*}$stream_clock -max 6.1 $stream_inputs
set_input_delay  {*}$stream_clock -min 0.0 $stream_inputs
set_output_delay {*}$stream_clock -max 6.7 [get_ports s_axis_tready]
set_output_delay {*}$stream_clock -min 0.0 [get_ports s_axis_tready]

# ---------------------------------------------------------------------------
# Output interface, core_clk
# ---------------------------------------------------------------------------
set core_clock     [at_mean_arrival core_clk]
set output_stream [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]

set_output_delay {*}$core_clock -max 4.7 $output_stream
set_output_delay {*}$core_clock -min 0.0 $output_stream
set_input_delay  {*}$core_clock -max 3.8 [get_ports m_axis_tready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# ---------------------------------------------------------------------------
# Scan ports, 40% of the period of their chain's clock
# ---------------------------------------------------------------------------
set core_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set stream_scan_in  [get_ports {scan_in[7]}]
set stream_scan_out [get_ports {scan_out[7]}]

set_input_delay  {*}$core_clock   -max 3.774 $core_scan_in
set_input_delay  {*}$core_clock   -min 0.0   $core_scan_in
set_output_delay {*}$core_clock   -max 3.774 $core_scan_out
set_output_delay {*}$core_clock   -min 0.0   $core_scan_out
set_input_delay  {*}$stream_clock -max 5.387 $stream_scan_in
set_input_delay  {*}$stream_clock -min 0.0   $stream_scan_in
set_output_delay {*}$stream_clock -max 5.387 $stream_scan_out
set_output_delay {*}$stream_clock -min 0.0   $stream_scan_out

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# Both resets are asynchronous to every clock and reach only synchronizers
# in func, so they are bounded to one core period instead of a budget.
# Hold is cut because each synchronizer retimes the release.
set reset_ports [get_ports {core_rst_n s_axis_aresetn}]
set_max_delay  -ignore_clock_latency 9.434 -from $reset_ports
set_false_path -hold                       -from $reset_ports

# ---------------------------------------------------------------------------
# Crossings between s_axis_aclk and core_clk
# ---------------------------------------------------------------------------
# The two clocks are asynchronous. Each crossing is bounded to one core
# period so that a Gray pointer or handshake bit reaches its synchronizer
# within one cycle of the faster clock, and hold is cut because the
# synchronizer absorbs any arrival.
set sync_inputs [get_pins -hierarchical *sync_stage1_q*/D]
set_max_delay  -ignore_clock_latency 9.434 -to $sync_inputs
set_false_path -hold                       -to $sync_inputs

# FIFO words are read in core_clk only once the synchronized write pointer
# shows them written, at least two core cycles after their last change.
set fifo_words [get_cells -hierarchical *g_word*word_q*]
set_max_delay  -ignore_clock_latency 9.434 -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold                       -from $fifo_words -to [get_clocks core_clk]

# A reset synchronizer asserts as soon as its clear falls, whatever clock
# drives it, and releases through its own two stages, so its clear pins
# are bounded instead of timed.
set reset_sync_clears [get_pins -hierarchical {*_reset_sync.sync_stage*/RESET_B *_reset_stream_sync.sync_stage*/RESET_B}]
set_max_delay  -ignore_clock_latency 9.434 -to $reset_sync_clears
set_false_path -hold                       -to $reset_sync_clears
