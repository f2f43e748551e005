--- a/design.json
+++ b/design.json
@@ -61,8 +61,7 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=backpressure +seed=1",
-      "+test=backpressure +seed=2",
+      "+test=backpressure +seed=1 +seeds=2",
       "+test=stall_sweep",
       "+test=config",
       "+test=first_frame",
@@ -71,7 +70,8 @@
       "+test=reset_sweep",
       "+test=packet_reset",
       "+test=reset_random +seed=1",
-      "+test=reset_random +seed=2"
+      "+test=reset_random +seed=2",
+      "+test=full_range"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/tmo_model_pkg.sv
+++ b/model/tmo_model_pkg.sv
@@ -18,6 +18,7 @@
     int unsigned exponent;             // U2.6
     int          sigma_offset;         // S3.12
     int unsigned rate_up, rate_down;
+    bit          full_range;
   } tmo_config_t;
 
   function automatic tmo_config_t tmo_reset_config();
@@ -29,6 +30,7 @@
     cfg.sigma_offset = 0;
     cfg.rate_up      = 'h1F;
     cfg.rate_down    = 'h1F;
+    cfg.full_range   = 0;
     return cfg;
   endfunction
 
@@ -44,6 +46,7 @@
     end else begin
       data[7:0]   = 8'(cfg.rate_up);
       data[15:8]  = 8'(cfg.rate_down);
+      data[16]    = cfg.full_range;
     end
     return data;
   endfunction
@@ -58,6 +61,7 @@
     cfg.sigma_offset = 32'($signed(beat0[71:56]));
     cfg.rate_up      = 32'(beat1[7:0]);
     cfg.rate_down    = 32'(beat1[15:8]);
+    cfg.full_range   = beat1[16];
     return cfg;
   endfunction
 
@@ -141,6 +145,24 @@
     return (scaled > 1023) ? 1023 : scaled;
   endfunction
 
+  // Output range
+  localparam int LIMITED_LOW  = 4;
+  localparam int LIMITED_HIGH = 1019;
+
+  function automatic int unsigned tmo_limit(int unsigned value, bit full_range);
+    if (full_range)
+      return value;
+    return (value < LIMITED_LOW) ? LIMITED_LOW : (value > LIMITED_HIGH) ? LIMITED_HIGH : value;
+  endfunction
+
+  function automatic logic [63:0] tmo_limit_beat(logic [63:0] word, bit full_range);
+    logic [63:0] limited;
+    limited = word;
+    for (int channel = 0; channel < 6; channel++)
+      limited[10 * channel +: 10] = 10'(tmo_limit(32'(word[10 * channel +: 10]), full_range));
+    return limited;
+  endfunction
+
   // Only D needs more than 32 bits.
   function automatic void tmo_lane(input int unsigned r, g, b, y, la, input tmo_config_t cfg,
                                    output int unsigned out_r, out_g, out_b);
@@ -315,7 +337,8 @@
     // Expected output
     // ---------------------------------------------------------------------
 
-    function logic [63:0] expected_beat(int unsigned beat_x, int unsigned line, logic [71:0] tdata);
+    // Lane output before the range limit
+    function logic [63:0] lane_beat(int unsigned beat_x, int unsigned line, logic [71:0] tdata);
       logic [63:0] word;
       int unsigned r;
       int unsigned g;
@@ -336,6 +359,15 @@
       return word;
     endfunction
 
+    // The frame keeps the range setting that it started with.
+    function logic [63:0] limit_beat(logic [63:0] word);
+      return tmo_limit_beat(word, active.full_range);
+    endfunction
+
+    function logic [63:0] expected_beat(int unsigned beat_x, int unsigned line, logic [71:0] tdata);
+      return limit_beat(lane_beat(beat_x, line, tdata));
+    endfunction
+
     function bit beat_known(int unsigned beat_x, int unsigned line);
       int row_pos;
       int first_row;
--- a/rtl/seabreeze_tmo.sv
+++ b/rtl/seabreeze_tmo.sv
@@ -67,6 +67,7 @@
   logic [15:0] cfg_sigma_offset;
   logic [7:0]  cfg_rate_up;
   logic [7:0]  cfg_rate_down;
+  logic        cfg_full_range;
   logic        frame_start;
   logic        size_change;
 
@@ -76,6 +77,7 @@
   logic [11:0] luma_y1;
   logic        luma_sof;
   logic        luma_eol;
+  logic        luma_full_range;
   logic [9:0]  luma_x;
   logic [10:0] luma_y;
 
@@ -127,10 +129,10 @@
   logic        sel5;
 
   logic        lane0_valid;
-  logic [1:0]  lane0_tag;
+  logic [2:0]  lane0_tag;
   logic [29:0] lane0_pixel;
   logic        lane1_valid;
-  logic [1:0]  lane1_tag;
+  logic [2:0]  lane1_tag;
   logic [29:0] lane1_pixel;
 
   // Chains are stitched after placement.
@@ -205,29 +207,32 @@
     .cfg_sigma_offset (cfg_sigma_offset),
     .cfg_rate_up      (cfg_rate_up),
     .cfg_rate_down    (cfg_rate_down),
+    .cfg_full_range   (cfg_full_range),
     .frame_start      (frame_start),
     .size_change      (size_change)
   );
 
   tmo_luma u_luma (
-    .clk        (core_clk),
-    .rst_n      (core_reset_n),
-    .advance    (advance[ADVANCE_FRONT]),
-    .pix_valid  (pix_valid),
-    .pix_data   (pix_data),
-    .pix_sof    (pix_sof),
-    .pix_eol    (pix_eol),
-    .pix_x      (pix_x),
-    .pix_y      (pix_y),
-    .luma_valid (luma_valid),
-    .luma_data  (luma_data),
-    .luma_y0    (luma_y0),
-    .luma_y1    (luma_y1),
-    .luma_sof   (luma_sof),
-    .luma_eol   (luma_eol),
-    .luma_x     (luma_x),
-    .luma_y     (luma_y),
-    .busy       (luma_busy)
+    .clk             (core_clk),
+    .rst_n           (core_reset_n),
+    .advance         (advance[ADVANCE_FRONT]),
+    .pix_valid       (pix_valid),
+    .pix_data        (pix_data),
+    .pix_sof         (pix_sof),
+    .pix_eol         (pix_eol),
+    .pix_full_range  (cfg_full_range),
+    .pix_x           (pix_x),
+    .pix_y           (pix_y),
+    .luma_valid      (luma_valid),
+    .luma_data       (luma_data),
+    .luma_y0         (luma_y0),
+    .luma_y1         (luma_y1),
+    .luma_sof        (luma_sof),
+    .luma_eol        (luma_eol),
+    .luma_full_range (luma_full_range),
+    .luma_x          (luma_x),
+    .luma_y          (luma_y),
+    .busy            (luma_busy)
   );
 
   // ===========================================================================
@@ -356,7 +361,7 @@
     .scan_en          (scan_en),
     .advance          (advance[ADVANCE_LANE0]),
     .in_valid         (luma_valid),
-    .in_tag           ({luma_sof, luma_eol}),
+    .in_tag           ({luma_full_range, luma_sof, luma_eol}),
     .in_r             (luma_data[11:0]),
     .in_g             (luma_data[23:12]),
     .in_b             (luma_data[35:24]),
@@ -384,7 +389,7 @@
     .scan_en          (scan_en),
     .advance          (advance[ADVANCE_LANE1]),
     .in_valid         (luma_valid),
-    .in_tag           ({luma_sof, luma_eol}),
+    .in_tag           ({luma_full_range, luma_sof, luma_eol}),
     .in_r             (luma_data[47:36]),
     .in_g             (luma_data[59:48]),
     .in_b             (luma_data[71:60]),
@@ -419,6 +424,7 @@
     .in_data       ({4'b0000, lane1_pixel, lane0_pixel}),
     .in_sof        (lane0_tag[1]),
     .in_eol        (lane0_tag[0]),
+    .in_full_range (lane0_tag[2]),
     .advance       (advance),
     .m_axis_tdata  (m_axis_tdata),
     .m_axis_tuser  (m_axis_tuser),
--- a/rtl/tmo_lane.sv
+++ b/rtl/tmo_lane.sv
@@ -7,7 +7,7 @@
   input  logic        scan_en,
   input  logic        advance,
   input  logic        in_valid,
-  input  logic [1:0]  in_tag,
+  input  logic [2:0]  in_tag,
   input  logic [11:0] in_r,
   input  logic [11:0] in_g,
   input  logic [11:0] in_b,
@@ -25,7 +25,7 @@
   input  logic [7:0]  cfg_exponent,
   input  logic [15:0] cfg_sigma_offset,
   output logic        out_valid,
-  output logic [1:0]  out_tag,
+  output logic [2:0]  out_tag,
   output logic [29:0] out_pixel
 );
 
@@ -35,7 +35,7 @@
   // Clock gate, valid and tag
   // ---------------------------------------------------------------------------
   logic [LANE_LATENCY:0] valid_q;
-  logic [1:0]            tag_q [0:LANE_LATENCY];
+  logic [2:0]            tag_q [0:LANE_LATENCY];
   logic                  gate_enable;
   logic                  gclk;
 
--- a/rtl/tmo_luma.sv
+++ b/rtl/tmo_luma.sv
@@ -11,6 +11,7 @@
   input  logic [71:0] pix_data,
   input  logic        pix_sof,
   input  logic        pix_eol,
+  input  logic        pix_full_range,
   input  logic [9:0]  pix_x,
   input  logic [10:0] pix_y,
 
@@ -20,6 +21,7 @@
   output logic [11:0] luma_y1,
   output logic        luma_sof,
   output logic        luma_eol,
+  output logic        luma_full_range,
   output logic [9:0]  luma_x,
   output logic [10:0] luma_y,
   output logic        busy
@@ -36,6 +38,7 @@
   logic [71:0] data_q;
   logic        sof_q;
   logic        eol_q;
+  logic        full_range_q;
   logic [9:0]  x_q;
   logic [10:0] y_q;
 
@@ -59,13 +62,15 @@
   // Stage 1
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      valid_q <= 1'b0;
-      sof_q   <= 1'b0;
-      eol_q   <= 1'b0;
+      valid_q      <= 1'b0;
+      sof_q        <= 1'b0;
+      eol_q        <= 1'b0;
+      full_range_q <= 1'b0;
     end else if (advance) begin
-      valid_q <= pix_valid;
-      sof_q   <= pix_sof;
-      eol_q   <= pix_eol;
+      valid_q      <= pix_valid;
+      sof_q        <= pix_sof;
+      eol_q        <= pix_eol;
+      full_range_q <= pix_full_range;
     end
   end
 
@@ -84,13 +89,15 @@
   // Stage 2
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      luma_valid <= 1'b0;
-      luma_sof   <= 1'b0;
-      luma_eol   <= 1'b0;
+      luma_valid      <= 1'b0;
+      luma_sof        <= 1'b0;
+      luma_eol        <= 1'b0;
+      luma_full_range <= 1'b0;
     end else if (advance) begin
-      luma_valid <= valid_q;
-      luma_sof   <= sof_q;
-      luma_eol   <= eol_q;
+      luma_valid      <= valid_q;
+      luma_sof        <= sof_q;
+      luma_eol        <= eol_q;
+      luma_full_range <= full_range_q;
     end
   end
 
--- a/rtl/tmo_output.sv
+++ b/rtl/tmo_output.sv
@@ -12,6 +12,7 @@
   input  logic [63:0] in_data,
   input  logic        in_sof,
   input  logic        in_eol,
+  input  logic        in_full_range,
   output logic [ADVANCE_COPIES-1:0] advance,
 
   output logic [63:0] m_axis_tdata,
@@ -26,20 +27,37 @@
   logic        port_free;
   logic [65:0] next_beat;
   logic        next_valid;
+  logic [63:0] in_limited;
 
   // The pipeline moves only while the skid entry is empty, so a beat arrives
   // here exactly when advance is high and the entry is always free for it.
   assign port_free  = !m_axis_tvalid || m_axis_tready;
   assign next_valid = skid_valid_q || in_valid;
   assign next_beat  = skid_valid_q ? skid_q
-                    : (in_valid ? {in_eol, in_sof, in_data} : '0);
+                    : (in_valid ? {in_eol, in_sof, in_limited} : '0);
+
+  // Output range
+  // Each beat brings the setting of its own frame, which travels beside it
+  // from the decoder. The limit is applied ahead of the skid entry, where
+  // m_axis_tready does not reach it.
+  // Codes 0 to 3 and 1020 to 1023 are left out of each 10-bit channel.
+  always_comb begin
+    in_limited = in_data;
+    for (int channel = 0; channel < 6; channel++) begin
+      if (!in_full_range && in_data[channel*10+2 +: 8] == 8'h00) begin
+        in_limited[channel*10 +: 10] = 10'd4;
+      end else if (!in_full_range && in_data[channel*10+2 +: 8] == 8'hFF) begin
+        in_limited[channel*10 +: 10] = 10'd1019;
+      end
+    end
+  end
 
   // Skid entry
   // Its data loads whenever it is empty. This keeps m_axis_tready off every
   // load enable except the state flops and the port register.
   always_ff @(posedge clk) begin
     if (!skid_valid_q) begin
-      skid_q <= {in_eol, in_sof, in_data};
+      skid_q <= {in_eol, in_sof, in_limited};
     end
   end
 
--- a/rtl/tmo_packet_decoder.sv
+++ b/rtl/tmo_packet_decoder.sv
@@ -34,6 +34,7 @@
   output logic [15:0] cfg_sigma_offset,
   output logic [7:0]  cfg_rate_up,
   output logic [7:0]  cfg_rate_down,
+  output logic        cfg_full_range,
   output logic        frame_start,
   output logic        size_change
 );
@@ -87,6 +88,7 @@
   logic [15:0]   shadow_sigma_offset_q;
   logic [7:0]    shadow_rate_up_q;
   logic [7:0]    shadow_rate_down_q;
+  logic          shadow_full_range_q;
 
   // Head of the FIFO
   assign beat_last   = fifo_data[74];
@@ -220,6 +222,27 @@
     end
   end
 
+  // Output range field
+  // It is loaded with the start of frame beat rather than with the announce.
+  // No configuration beat can be read between the two, so the frame gets the
+  // same value, and the frame start enable, which closes setup with little
+  // margin, gets no new load.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      shadow_full_range_q <= 1'b0;
+    end else if (take_config && packet_state_q == PACKET_SECOND && beat_last && packet_good) begin
+      shadow_full_range_q <= beat_data[16];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_full_range <= 1'b0;
+    end else if (emit && beat_sof) begin
+      cfg_full_range <= shadow_full_range_q;
+    end
+  end
+
   // Frame start pulses, held until an advancing cycle takes them
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/tmo_reset_ctrl.sv
+++ b/rtl/tmo_reset_ctrl.sv
@@ -24,6 +24,7 @@
   logic       quiet_core;
   logic       quiet_echo;
   logic       core_reset_request_n;
+  logic       core_reset_hold_q;
 
   // Stream reset
   tmo_reset_sync u_stream_reset_sync (
@@ -90,7 +91,11 @@
   // Internal core reset
   // With the stream side in reset too, tready is already low, so the core
   // reset asserts at once (power-up asserts both).
-  assign core_reset_request_n = core_rst_n || (!quiet_core && !scan_mode && stream_reset_n);
+  assign core_reset_request_n = core_rst_n || (!quiet_core && !scan_mode && stream_reset_n && !core_reset_hold_q);
+
+  // Once the internal core reset has asserted, it holds its own request until
+  // core_rst_n rises, so a stream reset released first cannot remove it.
+  always_ff @(posedge core_clk) core_reset_hold_q <= !core_reset_n;
 
   tmo_reset_sync u_core_reset_sync (
     .clk       (core_clk),
--- a/tb/seabreeze_tmo_tb.sv
+++ b/tb/seabreeze_tmo_tb.sv
@@ -15,12 +15,12 @@
 
   localparam real STREAM_PERIOD_NS = 13.468;
 
-  // Minimum reset lengths of the specification. The stream reset must cover
-  // the flush request, and the core reset must cover the tready clear, the
-  // staging drain and both synchronizers of the core reset handshake.
+  // Minimum reset lengths of the specification. The core reset covers the
+  // quiet handshake, plus one core period when it is asserted alone.
   localparam int STREAM_RESET_STREAM_CYCLES = 2;
   localparam int CORE_RESET_STREAM_CYCLES   = 5;
   localparam int CORE_RESET_CORE_CYCLES     = 4;
+  localparam int BOTH_RESET_CORE_CYCLES     = 3;
 
   // A synchronous clear of s_axis_tready after two synchronizer stages
   localparam int TREADY_CLEAR_STREAM_EDGES  = 3;
@@ -41,6 +41,7 @@
   localparam int PATTERN_RANDOM  = 1;
   localparam int PATTERN_RAMP    = 2;
   localparam int PATTERN_EXTREME = 3;
+  localparam int PATTERN_RANGE   = 4;
 
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
@@ -55,6 +56,54 @@
   // after its last input beat.
   localparam int  FLUSH_SWEEP_CYCLES = 90;
 
+  // A start of frame behind a one-line frame is read about 17 core cycles
+  // after it is accepted, with the frame announce and the expand's prefetch.
+  // A stall from 3 stream and 15 to 19 core cycles after the acceptance
+  // holds it within the first ten lane stages.
+  localparam int  CUT_STALL_CORE_CYCLES = 15;
+
+  // Output range ends
+  // Each pixel below gives the value of its row in one channel before the
+  // range limit (R, G and B in turn), with EXPONENT 0x40, SIGMA_OFFSET 0 and
+  // La at LA_DEFAULT 0x0800. La is exactly LA_DEFAULT in a frame whose grid
+  // rows are all unwritten, after a size change or a core reset. The pixels
+  // were found by a search through the reference model.
+  localparam int RANGE_ENDS                      = 10;
+  localparam int RANGE_VALUES[RANGE_ENDS]        = '{0, 1, 2, 3, 4, 1019, 1020, 1021, 1022, 1023};
+  localparam int RANGE_PIXELS[3 * RANGE_ENDS][3] = '{
+    //  R     G     B           value  channel
+    '{   0,    0,    0},   //      0  all
+    '{   0,    0,    0},
+    '{   0,    0,    0},
+    '{   1, 1024,    0},   //      1  R
+    '{4095,    1,    0},   //      1  G
+    '{   0, 1024,    1},   //      1  B
+    '{   1,    0, 4095},   //      2  R
+    '{2048,    1,    0},   //      2  G
+    '{   0, 1024,    2},   //      2  B
+    '{   1,   64, 2048},   //      3  R
+    '{1024,    1,    0},   //      3  G
+    '{   0,  256,    1},   //      3  B
+    '{   1,    0, 2048},   //      4  R
+    '{2048,    2,    0},   //      4  G
+    '{   0, 1024,    3},   //      4  B
+    '{ 257,    0, 1024},   //   1019  R
+    '{   0,  443,    0},   //   1019  G
+    '{   0, 1024,  925},   //   1019  B
+    '{ 353,    0, 2048},   //   1020  R
+    '{ 256,  630,    0},   //   1020  G
+    '{   0,  256,  335},   //   1020  B
+    '{ 546,    0, 4095},   //   1021  R
+    '{   0,  444,    0},   //   1021  G
+    '{   0, 1024,  927},   //   1021  B
+    '{ 778,  256, 4095},   //   1022  R
+    '{ 256,  636,    0},   //   1022  G
+    '{   0, 1024,  928},   //   1022  B
+    '{ 162,    0,    0},   //   1023  R
+    '{   0,  448,    0},   //   1023  G
+    '{   0,    0,  138}    //   1023  B
+  };
+
   // ===========================================================================
   // Design under test
   // ===========================================================================
@@ -132,8 +181,11 @@
   // Random numbers
   // ===========================================================================
 
-  int unsigned test_random  = 32'h6C078965;
-  int unsigned ready_random = 32'h2545F491;
+  localparam int unsigned TEST_RANDOM_START  = 32'h6C078965;
+  localparam int unsigned READY_RANDOM_START = 32'h2545F491;
+
+  int unsigned test_random  = TEST_RANDOM_START;
+  int unsigned ready_random = READY_RANDOM_START;
   int unsigned noise_random = 32'h9E3779B9;
 
   function automatic int unsigned scramble(int unsigned value);
@@ -188,6 +240,8 @@
 
   typedef struct {
     logic [63:0] data;
+    logic [63:0] unlimited;
+    bit          full_range;
     bit          known;
     bit          sof;
     bit          eol;
@@ -232,22 +286,25 @@
     settings.sigma_offset = 32'($signed(first[71:56]));
     settings.rate_up      = 32'(second[7:0]);
     settings.rate_down    = 32'(second[15:8]);
+    settings.full_range   = second[16];
     return settings;
   endfunction
 
   function automatic void push_expected(logic [71:0] data, bit sof, bit eol);
     expect_t entry;
-    entry.known    = model.beat_known(frame_beat, frame_line);
-    entry.data     = model.expected_beat(frame_beat, frame_line, data);
-    entry.sof      = sof;
-    entry.eol      = eol;
-    entry.optional = 1'b0;
-    entry.frame    = frame_number;
-    entry.line     = frame_line;
-    entry.beat     = frame_beat;
-    entry.order    = accept_count;
-    entry.timed    = (frame_number == timed_frame) && !sof;
-    entry.accepted = $realtime;
+    entry.known      = model.beat_known(frame_beat, frame_line);
+    entry.unlimited  = model.lane_beat(frame_beat, frame_line, data);
+    entry.data       = model.limit_beat(entry.unlimited);
+    entry.full_range = active_config.full_range;
+    entry.sof        = sof;
+    entry.eol        = eol;
+    entry.optional   = 1'b0;
+    entry.frame      = frame_number;
+    entry.line       = frame_line;
+    entry.beat       = frame_beat;
+    entry.order      = accept_count;
+    entry.timed      = (frame_number == timed_frame) && !sof;
+    entry.accepted   = $realtime;
     expect_queue.push_back(entry);
     required_outstanding++;
     if (sof)
@@ -384,9 +441,10 @@
   endfunction
 
   // A packet still in the FIFO would be lost to a flush, and a frame whose
-  // first beat is not yet out would leave its cut tail ambiguous.
-  function automatic bit stream_reset_safe();
-    return !packet_pending && sof_outstanding == 0;
+  // first beat is not yet out would leave its cut tail ambiguous. A caller
+  // that has waited until that first beat was read sets start_read.
+  function automatic bit stream_reset_safe(bit start_read = 1'b0);
+    return !packet_pending && (start_read || sof_outstanding == 0);
   endfunction
 
   // ===========================================================================
@@ -609,12 +667,15 @@
       fail($sformatf("%s: m_axis_tlast %b, expected %b", place, m_axis_tlast, entry.eol));
     if (entry.known) begin
       beats_checked++;
+      count_range_ends(entry);
       if (m_axis_tdata !== entry.data)
         fail($sformatf("%s: m_axis_tdata %h, expected %h", place, m_axis_tdata, entry.data));
     end else begin
       beats_unknown++;
       if ($isunknown(m_axis_tdata) || m_axis_tdata[63:60] !== 4'h0)
         fail($sformatf("%s: m_axis_tdata %h unknown or with upper bits set", place, m_axis_tdata));
+      else if (m_axis_tdata !== tmo_limit_beat(m_axis_tdata, entry.full_range))
+        fail($sformatf("%s: m_axis_tdata %h has a code outside the limited range", place, m_axis_tdata));
     end
 
     if (entry.timed) begin
@@ -637,6 +698,35 @@
       packet_pending = 1'b0;
   endfunction
 
+  // Range end coverage
+  // Counts each value of RANGE_VALUES as the lanes produce it before the
+  // limit, for each setting of FULL_RANGE.
+  int range_seen[2][RANGE_ENDS];
+
+  function automatic void count_range_ends(expect_t entry);
+    int value;
+    for (int channel = 0; channel < 6; channel++) begin
+      value = int'(entry.unlimited[10 * channel +: 10]);
+      for (int index = 0; index < RANGE_ENDS; index++)
+        if (value == RANGE_VALUES[index])
+          range_seen[entry.full_range][index]++;
+    end
+  endfunction
+
+  function automatic void check_range_ends();
+    string counts;
+    for (int setting = 0; setting < 2; setting++) begin
+      counts = "";
+      for (int index = 0; index < RANGE_ENDS; index++) begin
+        counts = {counts, $sformatf(" %0d:%0d", RANGE_VALUES[index], range_seen[setting][index])};
+        if (range_seen[setting][index] == 0)
+          fail($sformatf("value %0d never came out of the lanes with FULL_RANGE = %0d", RANGE_VALUES[index],
+                         setting));
+      end
+      $display("range ends with FULL_RANGE = %0d, value:channels%s", setting, counts);
+    end
+  endfunction
+
   // ===========================================================================
   // Waits and resets
   // ===========================================================================
@@ -673,12 +763,12 @@
       #(0.25);
   endtask
 
-  task automatic wait_stream_reset_safe();
+  task automatic wait_stream_reset_safe(bit start_read = 1'b0);
     longint seen;
     int     cycles;
     seen   = progress;
     cycles = 0;
-    while (!stream_reset_safe()) begin
+    while (!stream_reset_safe(start_read)) begin
       core_wait(1);
       cycles = (progress != seen) ? 0 : cycles + 1;
       seen   = progress;
@@ -693,14 +783,14 @@
   bit      reset_stream_part = 1'b0;
   bit      reset_core_part   = 1'b0;
 
-  task automatic reset_assert(bit stream_part, bit core_part, bit abort);
+  task automatic reset_assert(bit stream_part, bit core_part, bit abort, bit start_read = 1'b0);
     bit ready;
     ready = 1'b0;
     while (!ready) begin
       if (stream_part)
-        wait_stream_reset_safe();
+        wait_stream_reset_safe(start_read);
       wait_clear_of_edges();
-      ready = !stream_part || stream_reset_safe();
+      ready = !stream_part || stream_reset_safe(start_read);
     end
 
     reset_start       = $realtime;
@@ -767,7 +857,7 @@
   endtask
 
   task automatic reset_release_minimum();
-    reset_release(STREAM_RESET_STREAM_CYCLES, CORE_RESET_STREAM_CYCLES, CORE_RESET_CORE_CYCLES);
+    reset_release(STREAM_RESET_STREAM_CYCLES, CORE_RESET_STREAM_CYCLES, reset_stream_part ? BOTH_RESET_CORE_CYCLES : CORE_RESET_CORE_CYCLES);
   endtask
 
   task automatic power_up();
@@ -850,7 +940,7 @@
   function automatic tmo_config_t make_config(int unsigned width, int unsigned height,
                                               int unsigned exponent = 'h40, int sigma_offset = 0,
                                               int unsigned rate_up = 'h1F, int unsigned rate_down = 'h1F,
-                                              int unsigned la_default = 'h0800);
+                                              int unsigned la_default = 'h0800, bit full_range = 1'b0);
     tmo_config_t settings;
     settings.width        = width;
     settings.height       = height;
@@ -859,6 +949,7 @@
     settings.sigma_offset = sigma_offset;
     settings.rate_up      = rate_up;
     settings.rate_down    = rate_down;
+    settings.full_range   = full_range;
     return settings;
   endfunction
 
@@ -900,6 +991,10 @@
         for (int color = 0; color < 3; color++)
           channel[color] = (level + 300 * color + ((noise >> (4 * color)) & 15)) % 4096;
       end
+      PATTERN_RANGE: begin
+        for (int color = 0; color < 3; color++)
+          channel[color] = RANGE_PIXELS[(x + y + seed) % (3 * RANGE_ENDS)][color];
+      end
       default: begin
         for (int color = 0; color < 3; color++)
           case ((noise >> (2 * color)) & 3)
@@ -1525,7 +1620,7 @@
       if (kind != 0 || draw(2) == 0)
         send_packet(sizes[draw(4)], 0);
       reset_release(STREAM_RESET_STREAM_CYCLES + draw(3) * draw(8),
-                    CORE_RESET_STREAM_CYCLES + draw(3) * draw(8), CORE_RESET_CORE_CYCLES + draw(8));
+                    CORE_RESET_STREAM_CYCLES + draw(3) * draw(8), (reset_stream_part ? BOTH_RESET_CORE_CYCLES : CORE_RESET_CORE_CYCLES) + draw(8));
       if (failures > 0)
         return;
     end
@@ -1538,10 +1633,279 @@
   endtask
 
   // ===========================================================================
+  // Output range ends
+  // ===========================================================================
+
+  // The sizes alternate, so every frame is a size change and its La is
+  // LA_DEFAULT. The second half runs with output stalls and input gaps, which
+  // leave m_axis_tvalid low between beats in both settings.
+  task automatic test_range_ends();
+    tmo_config_t sizes[2];
+    tmo_config_t settings;
+
+    sizes[0] = make_config(64, 16);
+    sizes[1] = make_config(68, 16);
+    for (int frame = 0; frame < 8; frame++) begin
+      settings            = sizes[frame % 2];
+      settings.full_range = 1'(((frame + 1) / 2) % 2);
+      if (frame == 4) begin
+        wait_drained();
+        ready_mode    = READY_RANDOM;
+        ready_density = 100;
+      end
+      send_packet(settings);
+      send_frame(settings, PATTERN_RANGE, 24, (frame < 4) ? 0 : 40);
+    end
+    wait_drained();
+    ready_mode = READY_ALWAYS;
+
+    // extreme codes on both settings
+    for (int frame = 0; frame < 2; frame++) begin
+      settings            = sizes[frame];
+      settings.full_range = 1'(frame);
+      send_packet(settings);
+      send_frame(settings, PATTERN_EXTREME);
+    end
+    wait_drained();
+    check_range_ends();
+  endtask
+
+  // ===========================================================================
+  // Output range changes between frames
+  // ===========================================================================
+
+  task automatic test_range_switch();
+    tmo_config_t settings;
+    tmo_config_t flipped;
+    tmo_config_t bad;
+    longint      frame_end;
+
+    // a flip at every frame, 0 to 4 idle cycles before the packet and the
+    // frame start, under random backpressure
+    settings      = make_config(64, 16, 'h48, -512, 'h30, 'h20);
+    ready_mode    = READY_RANDOM;
+    ready_density = 120;
+    for (int frame = 0; frame < 10; frame++) begin
+      settings.full_range = !settings.full_range;
+      send_packet(settings, draw(5));
+      send_frame(settings, (frame % 3 == 2) ? PATTERN_EXTREME : PATTERN_RANGE, draw(5), (frame % 2) * 20);
+    end
+    wait_drained();
+    ready_mode = READY_ALWAYS;
+
+    // A stall that holds the end of a frame in the pipeline while the next
+    // frame, with the other setting, waits behind it. It starts at every
+    // fourth cycle after the last input beat of the frame.
+    send_packet(settings, 0);
+    send_frame(settings, PATTERN_RANGE, 0);
+    for (int offset = 0; offset < 36; offset += 4) begin
+      frame_end           = accept_count + stream_queue.size() + longint'(stream_loaded || stream_showing);
+      settings.full_range = !settings.full_range;
+      send_packet(settings, offset % 5);
+      send_frame(settings, PATTERN_RANGE, offset % 3);
+      wait_accepted(frame_end);
+      core_wait(offset);
+      ready_pause = 100 + offset;
+      if (failures > 0)
+        return;
+    end
+    wait_drained();
+
+    // A frame cut short has no grid flush, so the next frame can enter
+    // while the end of the cut frame is still in the pipeline.
+    for (int frame = 0; frame < 12; frame++) begin
+      settings.full_range = !settings.full_range;
+      send_packet(settings, frame % 5);
+      send_lines(64, 16, 0, 1 + frame % 4, PATTERN_RANGE, frame % 3);
+    end
+    send_frame(settings, PATTERN_RANGE, 0);
+    wait_drained();
+
+    // a packet between two lines applies from the next frame start
+    flipped            = settings;
+    flipped.full_range = !settings.full_range;
+    send_lines(64, 16, 0, 8, PATTERN_RANGE, 2);
+    send_packet(flipped, 0);
+    send_lines(64, 16, 8, 8, PATTERN_RANGE);
+    send_frame(flipped, PATTERN_RANGE, 0);
+    wait_drained();
+
+    // Packets that are discarded leave the setting alone. Each would flip
+    // it: an illegal width, one beat, three beats, and a packet cut by a
+    // start of frame.
+    settings           = flipped;
+    flipped.full_range = !settings.full_range;
+    bad                = flipped;
+    bad.width          = 60;
+    send_packet(bad, 0);
+    send_frame(settings, PATTERN_RANGE, 0);
+    send_beat(tmo_packet_beat(flipped, 1), 2'b10, 1'b1, 0);
+    send_frame(settings, PATTERN_RANGE, 0);
+    send_beat(tmo_packet_beat(flipped, 0), 2'b10, 1'b0, 0);
+    send_beat(tmo_packet_beat(flipped, 1), 2'b10, 1'b0, 0);
+    send_beat(tmo_packet_beat(flipped, 1), 2'b10, 1'b1, 0);
+    send_frame(settings, PATTERN_RANGE, 0);
+    send_beat(tmo_packet_beat(flipped, 0), 2'b10, 1'b0, 0);
+    send_frame(settings, PATTERN_RANGE, 0);
+    wait_drained();
+  endtask
+
+  // ===========================================================================
+  // Output range across resets
+  // ===========================================================================
+
+  // The first frame after a core reset has the reset configuration, 1920
+  // pixels wide, and only its first lines are sent.
+  task automatic test_range_reset();
+    tmo_config_t full;
+    tmo_config_t reset_values;
+
+    full         = make_config(64, 16, 'h40, 0, 'h1F, 'h1F, 'h0800, 1'b1);
+    reset_values = tmo_reset_config();
+    send_packet(full);
+    send_frame(full, PATTERN_RANGE);
+    wait_drained();
+
+    // in blanking, with the full range active
+    reset_assert(1'b0, 1'b1, 1'b0);
+    reset_release_minimum();
+    send_lines(reset_values.width, reset_values.height, 0, 2, PATTERN_RANGE);
+    wait_drained();
+
+    // mid-frame, with the output toggling
+    ready_mode = READY_TOGGLE;
+    send_packet(full);
+    send_frame(full, PATTERN_RANGE);
+    wait_accepted(accept_count + 200);
+    reset_assert(1'b0, 1'b1, 1'b0);
+    reset_release_minimum();
+    wait_drained();
+    send_lines(reset_values.width, reset_values.height, 0, 1, PATTERN_RANGE, 24, 0, 3);
+    wait_drained();
+    ready_mode = READY_ALWAYS;
+
+    // the full range taken into the shadow registers only
+    send_packet(full);
+    wait_input_idle();
+    core_wait(40);
+    reset_assert(1'b0, 1'b1, 1'b0);
+    reset_release_minimum();
+    send_lines(reset_values.width, reset_values.height, 0, 1, PATTERN_RANGE);
+    wait_drained();
+
+    // a stream reset keeps the setting, active and in the shadow registers
+    send_packet(full);
+    send_frame(full, PATTERN_RANGE);
+    wait_accepted(accept_count + stream_queue.size() - 200);
+    reset_assert(1'b1, 1'b0, 1'b1);
+    reset_release_minimum();
+    send_frame(full, PATTERN_RANGE);
+    wait_drained();
+
+    // both resets together, as a core reset
+    reset_assert(1'b1, 1'b1, 1'b0);
+    reset_release_minimum();
+    send_lines(reset_values.width, reset_values.height, 0, 1, PATTERN_RANGE);
+    wait_drained();
+  endtask
+
+  // ===========================================================================
+  // Output range of a frame cut under a stall
+  // ===========================================================================
+
+  // A stream reset cuts a frame just after its first beat has been read,
+  // while an output stall holds that beat in the lanes. The flush, a packet
+  // with the other setting and the next start of frame all arrive during the
+  // stall, and the next frame is read soon after it, while the cut frame's
+  // first beats are still in the lanes. Each frame must keep its own setting.
+  // The frame ahead has one line, so it produces no row and nothing holds the
+  // cut frame's start, and its beats are still at the port when the stall
+  // begins. Each round changes the size, so La is LA_DEFAULT throughout.
+  task automatic test_range_cut();
+    tmo_config_t settings;
+    tmo_config_t next;
+    longint      cut_start;
+    longint      next_start;
+    int          cut_frame;
+
+    for (int round = 0; round < 10; round++) begin
+      settings            = make_config((round % 2) ? 68 : 64, 16);
+      settings.full_range = 1'(((round + 1) / 2) % 2);
+      next                = settings;
+      next.full_range     = !settings.full_range;
+      wait_drained();
+      send_packet(settings);
+      send_lines(settings.width, settings.height, 0, 1, PATTERN_RANGE);
+
+      // The cut frame opens with codes 0 to 3, which the settings send
+      // differently.
+      cut_start  = accept_count + stream_queue.size() + 1;
+      frame_seed = frame_seed + 29 - frame_seed % 30;
+      send_frame(settings, PATTERN_RANGE, 0);
+
+      // Stall after the first beat is read, one cycle later every second
+      // round, and cut the frame at minimum length.
+      wait_accepted(cut_start);
+      cut_frame = frame_number;
+      stream_wait(LATENCY_MAX_STREAM_CYCLES);
+      core_wait(CUT_STALL_CORE_CYCLES + round / 2);
+      ready_pause = STALL_CYCLES;
+      core_wait(2);
+      reset_assert(1'b1, 1'b0, 1'b1, 1'b1);
+      send_packet(next, 0);
+      next_start = accept_count + stream_queue.size() + 1;
+      send_frame(next, PATTERN_RANGE, 0);
+      reset_release_minimum();
+
+      // The stall ends once the next start of frame has crossed.
+      wait_accepted(next_start);
+      stream_wait(LATENCY_MAX_STREAM_CYCLES);
+      core_wait(LATENCY_MAX_CORE_CYCLES - LATENCY_MIN_CORE_CYCLES);
+      if (frame_transfers.exists(cut_frame))
+        fail($sformatf("bench sequence error: frame %0d came out during the stall", cut_frame));
+      ready_pause = 0;
+      wait_drained();
+      if (!frame_transfers.exists(cut_frame))
+        fail($sformatf("frame %0d, cut after its first beat was read, did not come out", cut_frame));
+      if (failures > 0)
+        return;
+    end
+  endtask
+
+  task automatic test_full_range();
+    test_range_ends();
+    test_range_switch();
+    test_range_reset();
+    test_range_cut();
+  endtask
+
+  // ===========================================================================
   // Run
   // ===========================================================================
 
   int seed;
+  int seeds;
+
+  task automatic run_test();
+    case (test_name)
+      "workload":     test_workload();
+      "backpressure": test_backpressure();
+      "stall_sweep":  test_stall_sweep();
+      "config":       test_config();
+      "first_frame":  test_first_frame();
+      "stream_reset": test_stream_reset();
+      "core_reset":   test_core_reset();
+      "reset_sweep":  test_reset_sweep();
+      "packet_reset": test_packet_reset();
+      "reset_random": test_reset_random();
+      "range_ends":   test_range_ends();
+      "range_switch": test_range_switch();
+      "range_reset":  test_range_reset();
+      "range_cut":    test_range_cut();
+      "full_range":   test_full_range();
+      default:        fail($sformatf("unknown test %s", test_name));
+    endcase
+  endtask
 
   initial begin
     scan_mode      = 1'b0;
@@ -1560,23 +1924,25 @@
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("seeds=%d", seeds))
+      seeds = 1;
     test_random  = scramble(test_random ^ (seed * 32'h9E3779B1));
     ready_random = scramble(ready_random ^ (seed * 32'h85EBCA77));
 
+    // +seeds=N repeats the test with seeds seed to seed + N - 1 in one run,
+    // because sign-off takes at most twelve runs.
     power_up();
-    case (test_name)
-      "workload":     test_workload();
-      "backpressure": test_backpressure();
-      "stall_sweep":  test_stall_sweep();
-      "config":       test_config();
-      "first_frame":  test_first_frame();
-      "stream_reset": test_stream_reset();
-      "core_reset":   test_core_reset();
-      "reset_sweep":  test_reset_sweep();
-      "packet_reset": test_packet_reset();
-      "reset_random": test_reset_random();
-      default:        fail($sformatf("unknown test %s", test_name));
-    endcase
+    for (int pass = 0; pass < seeds; pass++) begin
+      if (pass > 0) begin
+        test_random  = scramble(TEST_RANDOM_START ^ ((seed + pass) * 32'h9E3779B1));
+        ready_random = scramble(READY_RANDOM_START ^ ((seed + pass) * 32'h85EBCA77));
+      end
+      run_test();
+      ready_mode = READY_ALWAYS;
+      wait_drained();
+      if (failures > 0)
+        break;
+    end
 
     // nothing more may come out
     ready_mode = READY_ALWAYS;
--- a/tests/cases/mutants/full_range_field_bit.diff
+++ b/tests/cases/mutants/full_range_field_bit.diff
@@ -0,0 +1,15 @@
+# Deliberate test mutant of the output range logic, never a fix to apply.
+# ---------------------------------------------------------------------------
+# full_range_field_bit.diff : FULL_RANGE read from beat 1 bit 17
+# ---------------------------------------------------------------------------
+--- a/rtl/tmo_packet_decoder.sv
++++ b/rtl/tmo_packet_decoder.sv
+@@ -231,7 +231,7 @@
+     if (!rst_n) begin
+       shadow_full_range_q <= 1'b0;
+     end else if (take_config && packet_state_q == PACKET_SECOND && beat_last && packet_good) begin
+-      shadow_full_range_q <= beat_data[16];
++      shadow_full_range_q <= beat_data[17];
+     end
+   end
+ 
--- a/tests/cases/mutants/full_range_high_code.diff
+++ b/tests/cases/mutants/full_range_high_code.diff
@@ -0,0 +1,15 @@
+# Deliberate test mutant of the output range logic, never a fix to apply.
+# ---------------------------------------------------------------------------
+# full_range_high_code.diff : limited high code 1020 instead of 1019
+# ---------------------------------------------------------------------------
+--- a/rtl/tmo_output.sv
++++ b/rtl/tmo_output.sv
+@@ -61,7 +61,7 @@
+       if (!in_full_range && in_data[channel*10+2 +: 8] == 8'h00) begin
+         in_limited[channel*10 +: 10] = 10'd4;
+       end else if (!in_full_range && in_data[channel*10+2 +: 8] == 8'hFF) begin
+-        in_limited[channel*10 +: 10] = 10'd1019;
++        in_limited[channel*10 +: 10] = 10'd1020;
+       end
+     end
+   end
--- a/tests/cases/mutants/full_range_high_threshold.diff
+++ b/tests/cases/mutants/full_range_high_threshold.diff
@@ -0,0 +1,15 @@
+# Deliberate test mutant of the output range logic, never a fix to apply.
+# ---------------------------------------------------------------------------
+# full_range_high_threshold.diff : codes 1020 and 1021 pass the limit
+# ---------------------------------------------------------------------------
+--- a/rtl/tmo_output.sv
++++ b/rtl/tmo_output.sv
+@@ -60,7 +60,7 @@
+     for (int channel = 0; channel < 6; channel++) begin
+       if (!in_full_range && in_data[channel*10+2 +: 8] == 8'h00) begin
+         in_limited[channel*10 +: 10] = 10'd4;
+-      end else if (!in_full_range && in_data[channel*10+2 +: 8] == 8'hFF) begin
++      end else if (!in_full_range && in_data[channel*10+1 +: 9] == 9'h1FF) begin
+         in_limited[channel*10 +: 10] = 10'd1019;
+       end
+     end
--- a/tests/cases/mutants/full_range_idle_limit.diff
+++ b/tests/cases/mutants/full_range_idle_limit.diff
@@ -0,0 +1,15 @@
+# Deliberate test mutant of the output range logic, never a fix to apply.
+# ---------------------------------------------------------------------------
+# full_range_idle_limit.diff : limited word loaded without a valid beat
+# ---------------------------------------------------------------------------
+--- a/rtl/tmo_output.sv
++++ b/rtl/tmo_output.sv
+@@ -36,7 +36,7 @@
+   assign port_free  = !m_axis_tvalid || m_axis_tready;
+   assign next_valid = skid_valid_q || in_valid;
+   assign next_beat  = skid_valid_q ? skid_q
+-                    : (in_valid ? {in_eol, in_sof, in_limited} : '0);
++                    : {in_eol, in_sof, in_limited};
+ 
+   // Output range
+   // A frame keeps the setting that was active when its first beat left the
--- a/tests/cases/mutants/full_range_illegal_packet.diff
+++ b/tests/cases/mutants/full_range_illegal_packet.diff
@@ -0,0 +1,15 @@
+# Deliberate test mutant of the output range logic, never a fix to apply.
+# ---------------------------------------------------------------------------
+# full_range_illegal_packet.diff : FULL_RANGE taken from an illegal packet
+# ---------------------------------------------------------------------------
+--- a/rtl/tmo_packet_decoder.sv
++++ b/rtl/tmo_packet_decoder.sv
+@@ -230,7 +230,7 @@
+   always_ff @(posedge clk or negedge rst_n) begin
+     if (!rst_n) begin
+       shadow_full_range_q <= 1'b0;
+-    end else if (take_config && packet_state_q == PACKET_SECOND && beat_last && packet_good) begin
++    end else if (take_config && packet_state_q == PACKET_SECOND && beat_last) begin
+       shadow_full_range_q <= beat_data[16];
+     end
+   end
--- a/tests/cases/mutants/full_range_line_load.diff
+++ b/tests/cases/mutants/full_range_line_load.diff
@@ -0,0 +1,15 @@
+# Deliberate test mutant of the output range logic, never a fix to apply.
+# ---------------------------------------------------------------------------
+# full_range_line_load.diff : active FULL_RANGE loaded at line ends, not the frame start
+# ---------------------------------------------------------------------------
+--- a/rtl/tmo_packet_decoder.sv
++++ b/rtl/tmo_packet_decoder.sv
+@@ -238,7 +238,7 @@
+   always_ff @(posedge clk or negedge rst_n) begin
+     if (!rst_n) begin
+       cfg_full_range <= 1'b0;
+-    end else if (emit && beat_sof) begin
++    end else if (emit && beat_last) begin
+       cfg_full_range <= shadow_full_range_q;
+     end
+   end
--- a/tests/cases/mutants/full_range_low_code.diff
+++ b/tests/cases/mutants/full_range_low_code.diff
@@ -0,0 +1,15 @@
+# Deliberate test mutant of the output range logic, never a fix to apply.
+# ---------------------------------------------------------------------------
+# full_range_low_code.diff : limited low code 3 instead of 4
+# ---------------------------------------------------------------------------
+--- a/rtl/tmo_output.sv
++++ b/rtl/tmo_output.sv
+@@ -59,7 +59,7 @@
+     in_limited = in_data;
+     for (int channel = 0; channel < 6; channel++) begin
+       if (!in_full_range && in_data[channel*10+2 +: 8] == 8'h00) begin
+-        in_limited[channel*10 +: 10] = 10'd4;
++        in_limited[channel*10 +: 10] = 10'd3;
+       end else if (!in_full_range && in_data[channel*10+2 +: 8] == 8'hFF) begin
+         in_limited[channel*10 +: 10] = 10'd1019;
+       end
--- a/tests/cases/mutants/full_range_low_threshold.diff
+++ b/tests/cases/mutants/full_range_low_threshold.diff
@@ -0,0 +1,15 @@
+# Deliberate test mutant of the output range logic, never a fix to apply.
+# ---------------------------------------------------------------------------
+# full_range_low_threshold.diff : codes 2 and 3 pass the limit
+# ---------------------------------------------------------------------------
+--- a/rtl/tmo_output.sv
++++ b/rtl/tmo_output.sv
+@@ -58,7 +58,7 @@
+   always_comb begin
+     in_limited = in_data;
+     for (int channel = 0; channel < 6; channel++) begin
+-      if (!in_full_range && in_data[channel*10+2 +: 8] == 8'h00) begin
++      if (!in_full_range && in_data[channel*10+1 +: 9] == 9'h000) begin
+         in_limited[channel*10 +: 10] = 10'd4;
+       end else if (!in_full_range && in_data[channel*10+2 +: 8] == 8'hFF) begin
+         in_limited[channel*10 +: 10] = 10'd1019;
--- a/tests/cases/mutants/full_range_reset_value.diff
+++ b/tests/cases/mutants/full_range_reset_value.diff
@@ -0,0 +1,15 @@
+# Deliberate test mutant of the output range logic, never a fix to apply.
+# ---------------------------------------------------------------------------
+# full_range_reset_value.diff : shadow FULL_RANGE reset to 1
+# ---------------------------------------------------------------------------
+--- a/rtl/tmo_packet_decoder.sv
++++ b/rtl/tmo_packet_decoder.sv
+@@ -229,7 +229,7 @@
+   // margin, gets no new load.
+   always_ff @(posedge clk or negedge rst_n) begin
+     if (!rst_n) begin
+-      shadow_full_range_q <= 1'b0;
++      shadow_full_range_q <= 1'b1;
+     end else if (take_config && packet_state_q == PACKET_SECOND && beat_last && packet_good) begin
+       shadow_full_range_q <= beat_data[16];
+     end
--- a/tests/cases/mutants/full_range_tag_bypass.diff
+++ b/tests/cases/mutants/full_range_tag_bypass.diff
@@ -0,0 +1,15 @@
+# Deliberate test mutant of the output range logic, never a fix to apply.
+# ---------------------------------------------------------------------------
+# full_range_tag_bypass.diff : setting taken from the decoder, not the lane tag
+# ---------------------------------------------------------------------------
+--- a/rtl/seabreeze_tmo.sv
++++ b/rtl/seabreeze_tmo.sv
+@@ -424,7 +424,7 @@
+     .in_data       ({4'b0000, lane1_pixel, lane0_pixel}),
+     .in_sof        (lane0_tag[1]),
+     .in_eol        (lane0_tag[0]),
+-    .in_full_range (lane0_tag[2]),
++    .in_full_range (cfg_full_range),
+     .advance       (advance),
+     .m_axis_tdata  (m_axis_tdata),
+     .m_axis_tuser  (m_axis_tuser),
--- a/tests/full_range_mutants.sh
+++ b/tests/full_range_mutants.sh
@@ -0,0 +1,78 @@
+#!/usr/bin/env bash
+# ---------------------------------------------------------------------------
+# full_range_mutants.sh : bench runs on mutants of the output range logic
+# ---------------------------------------------------------------------------
+# Usage: tests/full_range_mutants.sh [MUTANT.diff ...]
+# Without arguments it takes tests/cases/mutants/full_range_*.diff.
+
+set -uo pipefail
+cd "$(dirname "$0")/.."
+
+work=build/full_range_mutants
+runs=("+test=full_range")
+
+if [ $# -gt 0 ]; then
+  mutants=("$@")
+else
+  mutants=(tests/cases/mutants/full_range_*.diff)
+fi
+if [ ! -f "${mutants[0]}" ]; then
+  echo "no mutant found"
+  exit 1
+fi
+
+# A mutant counts as killed when one run fails or hangs.
+bench_runs() {
+  local rtl=$1
+  local out=$2
+  local index=0
+  for run in "${runs[@]}"; do
+    index=$((index + 1))
+    if ! timeout 600 make --no-print-directory -f tools/eco_sim.mk eco-sim ECO_SIM_RTL="$rtl" \
+         ECO_SIM_OUT="$out" ECO_SIM_TEST="$run" ECO_SIM_LOG="run$index" > "$out/make_run$index.log" 2>&1; then
+      echo "$run"
+      return 1
+    fi
+  done
+  return 0
+}
+
+# Unchanged copy first
+rm -rf "$work"
+mkdir -p "$work/original"
+cp -r rtl "$work/original/"
+if ! failed=$(bench_runs "$work/original/rtl" "$work/original"); then
+  echo "FAIL: the unchanged RTL fails $failed, see $work/original"
+  exit 1
+fi
+echo "unchanged RTL passes ${runs[*]}"
+
+# One mutant at a time
+status=0
+killed=0
+for diff in "${mutants[@]}"; do
+  name=$(basename "$diff" .diff)
+  copy="$work/$name"
+  mkdir -p "$copy"
+  cp -r rtl "$copy/"
+  if ! patch -s -p1 -d "$copy" < "$diff" > "$copy/patch.log" 2>&1 || diff -rq rtl "$copy/rtl" > /dev/null; then
+    echo "NOT APPLIED $name"
+    status=1
+    continue
+  fi
+  if failed=$(bench_runs "$copy/rtl" "$copy"); then
+    echo "SURVIVED    $name"
+    status=1
+  else
+    echo "KILLED      $name by $failed"
+    killed=$((killed + 1))
+  fi
+done
+
+echo "$killed of ${#mutants[@]} mutants killed"
+if [ $status -ne 0 ]; then
+  echo "FULL RANGE MUTANTS FAIL"
+else
+  echo "FULL RANGE MUTANTS PASS"
+fi
+exit $status
--- a/tests/xcheck_tb.sv
+++ b/tests/xcheck_tb.sv
@@ -14,9 +14,9 @@
   localparam real CORE_PERIOD_NS   = 9.434;
   localparam real STREAM_PERIOD_NS = 13.468;
 
-  // Minimum reset lengths, 2 T_s for the stream and 5 T_s + 4 T_c for the core
+  // Both resets at their minimum together, 2 T_s and 5 T_s + 3 T_c
   localparam real STREAM_RESET_NS = 2 * STREAM_PERIOD_NS;
-  localparam real CORE_RESET_NS   = 5 * STREAM_PERIOD_NS + 4 * CORE_PERIOD_NS;
+  localparam real CORE_RESET_NS   = 5 * STREAM_PERIOD_NS + 3 * CORE_PERIOD_NS;
 
   localparam real POWER_UP_NS        = 1.0;
   localparam int  WINDOW_CORE_CYCLES = 400;
