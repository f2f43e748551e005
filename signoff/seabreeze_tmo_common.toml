# ---------------------------------------------------------------------------
# seabreeze_tmo_common.toml : sign-off settings of both revisions
# ---------------------------------------------------------------------------
# Included by the configuration of each revision, which sets the work folder
# and stage in its [vars].

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/seabreeze_tmo_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/seabreeze_tmo_shift.sdc"]

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------
# The layout was made with run-time copies of the kit's LEFs that give each
# input pin a gate area, so that antenna repair protects the macro inputs.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "$work/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "$work/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# The SRAM views limit the slew at address and mask pins to 0.04 ns, which no
# cell of the kit can drive. The pins are held to the SDC's limit instead.
[[timing.macro_pin]]
name   = ["*/addr0*", "*/wmask0*", "*/addr1*"]
reason = "the SRAM views' 0.04 ns slew limit on address and mask pins is below what any kit cell drives"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
# The specification has the stream reset clear s_axis_tready at once, so
# that the port never accepts a beat while the stream side is in reset. The
# raw reset therefore reaches that flop's clear without a synchronizer.
[[crossing]]
scheme = "other"
from   = ["s_axis_aresetn"]
to     = ["u_input_fifo.s_axis_tready"]
modes  = ["func"]
reason = "s_axis_tready is cleared asynchronously by the stream reset by design and released on s_axis_aclk through the stream reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "s_axis_aresetn"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["u_reset_ctrl.u_core_reset_sync.sync_stage2_q", "u_reset_ctrl.u_stream_reset_sync.sync_stage2_q"]
modes  = ["func"]
reason = "the internal core reset clears the write side through a stream reset synchronizer, and the stream reset lets the core reset assert without the handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_input_fifo.write_gray_q", "u_input_fifo.read_gray_q"]
modes  = ["func"]
reason = "Gray-coded FIFO pointers, one bit changing per word"

[[crossing]]
scheme = "synchroniser"
from   = ["u_input_fifo.flush_request_q", "u_input_fifo.flush_ack_q"]
modes  = ["func"]
reason = "four-phase flush handshake after a stream reset, each level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_ctrl.drain_q[1]", "u_reset_ctrl.u_quiet_sync.sync_stage2_q"]
modes  = ["func"]
reason = "core reset handshake: the stream side reports tready low and the staging drained, and the echo returns it"

[[crossing]]
scheme = "qualified"
from   = ["u_input_fifo.g_word[*].word_q"]
modes  = ["func"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------
[[coverage.exclude]]
module = "tmo_expand_grid"
text   = ["else if (row_first > signed'(13'(row_limit)))"]
reason = "the line stays below HEIGHT, so (2 line - 1) >> (LEVEL + 2) never exceeds row_limit = (HEIGHT - 1) >> (LEVEL + 1)"

# ---------------------------------------------------------------------------
# Targets of release 1.3's ECO
# ---------------------------------------------------------------------------
# No cell is added, moved, resized or removed, fill and taps included. The
# stage rewires 8 nets, 2 of them new, and the router may move their
# neighbours: 21 nets in rev A and 28 in rev B in all (run 36). The goal
# leaves about a third more.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 40
