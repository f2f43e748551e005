# Seabreeze-TMO: the specification's limits for sign-off

kind = "block"
kit = "sky130hd"
cells = 95000                        # twice the first synthesis, 47,400 cells

[limits]
ir_drop_pct = 3.0                    # static drop on each rail

[routing]
top_layer = "met4"                   # signals on met1 to met4
top_supply_layer = "met5"            # power grid on met4 and met5

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0 }

[timing]
max_delay_ns = 9.434                 # crossings and asynchronous inputs: one core period

# Clocks by mode

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.434                    # 106 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["s_axis_aclk"]
modes = ["func"]
period_ns = 13.468                   # 74.25 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["core_clk", "s_axis_aclk"]
modes = ["shift"]
period_ns = 40.0                     # 25 MHz scan shift
uncertainty_ns = [0.05, 0.3]

# Port budgets by interface and mode

[[timing.port]]
name = ["s_axis_tdata", "s_axis_tuser", "s_axis_tlast", "s_axis_tvalid"]
modes = ["func"]
input_ns = [0.0, 6.1]

[[timing.port]]
name = ["s_axis_tready"]
modes = ["func"]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["m_axis_tdata", "m_axis_tuser", "m_axis_tlast", "m_axis_tvalid"]
modes = ["func"]
output_ns = [0.0, 4.7]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Throughput: output rate over one frame sent at the full input rate

[[goal]]
figure = "bench_mpixel_per_s"
min = 148.4

# Outline at 54% utilization, fixed at RTL freeze: macros 3,036,108 um2 plus
# 618,400 um2 of cells with scan flops over 0.54 gives a core of 4,181,200 um2;
# with the 15 um die margin on each side the die is 4,312,000 um2.

[[goal]]
figure = "die_area_um2"
max = 4312000
