// ---------------------------------------------------------------------------
// seabreeze_tmo.sv : adaptive tone-mapping block, top level
// ---------------------------------------------------------------------------

module seabreeze_tmo (
  // Input stream
  input  logic        s_axis_aclk,
  input  logic        s_axis_aresetn,
  input  logic [71:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // Output stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // Core clock, reset and scan
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ===========================================================================
  // Signals
  // ===========================================================================

  logic        core_reset_n;
  logic        core_reset_stream_n;
  logic        stream_reset_n;
  logic        stream_active;
  logic        ready_hold;
  // One advance flop for each unit group
  localparam int ADVANCE_FRONT   = 0;
  localparam int ADVANCE_PYRAMID = 1;
  localparam int ADVANCE_GRID    = 2;
  localparam int ADVANCE_LANE0   = 3;
  localparam int ADVANCE_LANE1   = 4;
  localparam int ADVANCE_COPIES  = 5;

  logic [ADVANCE_COPIES-1:0] advance;

  logic [74:0] fifo_data;
  logic        fifo_empty;
  logic        fifo_flush;
  logic        fifo_read;

  logic        pix_valid;
  logic [71:0] pix_data;
  logic        pix_sof;
  logic        pix_eol;
  logic [9:0]  pix_x;
  logic [10:0] pix_y;
  logic        pix_last_line;

  logic [10:0] cfg_width;
  logic [10:0] cfg_height;
  logic [15:0] cfg_la_default;
  logic [7:0]  cfg_exponent;
  logic [15:0] cfg_sigma_offset;
  logic [7:0]  cfg_rate_up;
  logic [7:0]  cfg_rate_down;
  logic        frame_start;
  logic        size_change;

  logic        luma_valid;
  logic [71:0] luma_data;
  logic [11:0] luma_y0;
  logic [11:0] luma_y1;
  logic        luma_sof;
  logic        luma_eol;
  logic [9:0]  luma_x;
  logic [10:0] luma_y;

  logic        expand_ready;
  logic        grid_idle;
  logic        pyramid_busy;
  logic        adapt_busy;
  logic        luma_busy;

  logic        level4_valid;
  logic [5:0]  level4_row;
  logic [5:0]  level4_col;
  logic [15:0] level4_sample;
  logic        level4_last;
  logic        level4_ready;
  logic        level5_valid;
  logic [4:0]  level5_row;
  logic [4:0]  level5_col;
  logic [15:0] level5_sample;
  logic        level5_last;
  logic        level5_ready;

  logic [2:0]  state_read;
  logic [8:0]  state_addr0;
  logic [8:0]  state_addr1;
  logic [7:0]  state_addr2;
  logic [2:0]  state_free;
  logic [31:0] state_rdata0;
  logic [31:0] state_rdata1;
  logic [31:0] state_rdata2;
  logic [33:0] written4;
  logic [16:0] written5;
  logic [5:0]  floor_row4;
  logic [4:0]  floor_row5;
  logic        floor_valid4;
  logic        floor_valid5;

  logic [15:0] col4_0;
  logic [15:0] col4_1;
  logic [15:0] col4_2;
  logic [6:0]  fx4_0;
  logic [6:0]  fx4_1;
  logic        sel4;
  logic [15:0] col5_0;
  logic [15:0] col5_1;
  logic [15:0] col5_2;
  logic [6:0]  fx5_0;
  logic [6:0]  fx5_1;
  logic        sel5;

  logic        lane0_valid;
  logic [1:0]  lane0_tag;
  logic [29:0] lane0_pixel;
  logic        lane1_valid;
  logic [1:0]  lane1_tag;
  logic [29:0] lane1_pixel;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // ===========================================================================
  // Resets and input FIFO
  // ===========================================================================

  tmo_reset_ctrl u_reset_ctrl (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .s_axis_aclk         (s_axis_aclk),
    .s_axis_aresetn      (s_axis_aresetn),
    .scan_mode           (scan_mode),
    .stream_ready        (s_axis_tready),
    .core_reset_n        (core_reset_n),
    .core_reset_stream_n (core_reset_stream_n),
    .stream_reset_n      (stream_reset_n),
    .stream_active       (stream_active),
    .ready_hold          (ready_hold)
  );

  tmo_input_fifo u_input_fifo (
    .s_axis_aclk         (s_axis_aclk),
    .stream_reset_n      (stream_reset_n),
    .stream_active       (stream_active),
    .core_reset_stream_n (core_reset_stream_n),
    .ready_hold          (ready_hold),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .read                (fifo_read),
    .read_data           (fifo_data),
    .empty               (fifo_empty),
    .flush_active        (fifo_flush)
  );

  // ===========================================================================
  // Front end
  // ===========================================================================

  // Beats still on their way to the pyramid count as grid work.
  assign grid_idle = !pyramid_busy && !adapt_busy && !pix_valid && !luma_busy;

  tmo_packet_decoder u_decoder (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .advance          (advance[ADVANCE_FRONT]),
    .fifo_data        (fifo_data),
    .fifo_empty       (fifo_empty),
    .fifo_flush       (fifo_flush),
    .fifo_read        (fifo_read),
    .expand_ready     (expand_ready),
    .grid_idle        (grid_idle),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_sof          (pix_sof),
    .pix_eol          (pix_eol),
    .pix_x            (pix_x),
    .pix_y            (pix_y),
    .pix_last_line    (pix_last_line),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_la_default   (cfg_la_default),
    .cfg_exponent     (cfg_exponent),
    .cfg_sigma_offset (cfg_sigma_offset),
    .cfg_rate_up      (cfg_rate_up),
    .cfg_rate_down    (cfg_rate_down),
    .frame_start      (frame_start),
    .size_change      (size_change)
  );

  tmo_luma u_luma (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .advance    (advance[ADVANCE_FRONT]),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_sof    (pix_sof),
    .pix_eol    (pix_eol),
    .pix_x      (pix_x),
    .pix_y      (pix_y),
    .luma_valid (luma_valid),
    .luma_data  (luma_data),
    .luma_y0    (luma_y0),
    .luma_y1    (luma_y1),
    .luma_sof   (luma_sof),
    .luma_eol   (luma_eol),
    .luma_x     (luma_x),
    .luma_y     (luma_y),
    .busy       (luma_busy)
  );

  // ===========================================================================
  // Pyramid, adaptation state and expand
  // ===========================================================================

  tmo_pyramid u_pyramid (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .advance     (advance[ADVANCE_PYRAMID]),
    .in_valid    (luma_valid),
    .in_y0       (luma_y0),
    .in_y1       (luma_y1),
    .in_sof      (luma_sof),
    .in_eol      (luma_eol),
    .in_x        (luma_x),
    .in_y        (luma_y),
    .cfg_width   (cfg_width),
    .cfg_height  (cfg_height),
    .frame_start (frame_start),
    .out4_valid  (level4_valid),
    .out4_row    (level4_row),
    .out4_col    (level4_col),
    .out4_sample (level4_sample),
    .out4_last   (level4_last),
    .out4_ready  (level4_ready),
    .out5_valid  (level5_valid),
    .out5_row    (level5_row),
    .out5_col    (level5_col),
    .out5_sample (level5_sample),
    .out5_last   (level5_last),
    .out5_ready  (level5_ready),
    .busy        (pyramid_busy)
  );

  tmo_adapt u_adapt (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .advance       (advance[ADVANCE_GRID]),
    .cfg_rate_up   (cfg_rate_up),
    .cfg_rate_down (cfg_rate_down),
    .frame_start   (frame_start),
    .size_change   (size_change),
    .in4_valid     (level4_valid),
    .in4_row       (level4_row),
    .in4_col       (level4_col),
    .in4_sample    (level4_sample),
    .in4_last      (level4_last),
    .in4_ready     (level4_ready),
    .in5_valid     (level5_valid),
    .in5_row       (level5_row),
    .in5_col       (level5_col),
    .in5_sample    (level5_sample),
    .in5_last      (level5_last),
    .in5_ready     (level5_ready),
    .busy          (adapt_busy),
    .state_read    (state_read),
    .state_addr0   (state_addr0),
    .state_addr1   (state_addr1),
    .state_addr2   (state_addr2),
    .state_free    (state_free),
    .state_rdata0  (state_rdata0),
    .state_rdata1  (state_rdata1),
    .state_rdata2  (state_rdata2),
    .written4      (written4),
    .written5      (written5),
    .floor_row4    (floor_row4),
    .floor_row5    (floor_row5),
    .floor_valid4  (floor_valid4),
    .floor_valid5  (floor_valid5)
  );

  tmo_expand u_expand (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .advance        (advance[ADVANCE_GRID]),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_la_default (cfg_la_default),
    .frame_start    (frame_start),
    .pos_valid      (pix_valid),
    .pos_x          (pix_x),
    .pos_y          (pix_y),
    .pos_sof        (pix_sof),
    .pos_eol        (pix_eol),
    .expand_ready   (expand_ready),
    .col4_0         (col4_0),
    .col4_1         (col4_1),
    .col4_2         (col4_2),
    .fx4_0          (fx4_0),
    .fx4_1          (fx4_1),
    .sel4           (sel4),
    .col5_0         (col5_0),
    .col5_1         (col5_1),
    .col5_2         (col5_2),
    .fx5_0          (fx5_0),
    .fx5_1          (fx5_1),
    .sel5           (sel5),
    .state_read     (state_read),
    .state_addr0    (state_addr0),
    .state_addr1    (state_addr1),
    .state_addr2    (state_addr2),
    .state_free     (state_free),
    .state_rdata0   (state_rdata0),
    .state_rdata1   (state_rdata1),
    .state_rdata2   (state_rdata2),
    .written4       (written4),
    .written5       (written5),
    .floor_row4     (floor_row4),
    .floor_row5     (floor_row5),
    .floor_valid4   (floor_valid4),
    .floor_valid5   (floor_valid5)
  );

  // ===========================================================================
  // Pixel lanes
  // ===========================================================================

  // Pixel 0 always interpolates between columns 0 and 1.
  tmo_lane u_lane0 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .advance          (advance[ADVANCE_LANE0]),
    .in_valid         (luma_valid),
    .in_tag           ({luma_sof, luma_eol}),
    .in_r             (luma_data[11:0]),
    .in_g             (luma_data[23:12]),
    .in_b             (luma_data[35:24]),
    .in_y             (luma_y0),
    .in_col4_0        (col4_0),
    .in_col4_1        (col4_1),
    .in_col4_2        (col4_2),
    .in_fx4           (fx4_0),
    .in_sel4          (1'b0),
    .in_col5_0        (col5_0),
    .in_col5_1        (col5_1),
    .in_col5_2        (col5_2),
    .in_fx5           (fx5_0),
    .in_sel5          (1'b0),
    .cfg_exponent     (cfg_exponent),
    .cfg_sigma_offset (cfg_sigma_offset),
    .out_valid        (lane0_valid),
    .out_tag          (lane0_tag),
    .out_pixel        (lane0_pixel)
  );

  tmo_lane u_lane1 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .advance          (advance[ADVANCE_LANE1]),
    .in_valid         (luma_valid),
    .in_tag           ({luma_sof, luma_eol}),
    .in_r             (luma_data[47:36]),
    .in_g             (luma_data[59:48]),
    .in_b             (luma_data[71:60]),
    .in_y             (luma_y1),
    .in_col4_0        (col4_0),
    .in_col4_1        (col4_1),
    .in_col4_2        (col4_2),
    .in_fx4           (fx4_1),
    .in_sel4          (sel4),
    .in_col5_0        (col5_0),
    .in_col5_1        (col5_1),
    .in_col5_2        (col5_2),
    .in_fx5           (fx5_1),
    .in_sel5          (sel5),
    .cfg_exponent     (cfg_exponent),
    .cfg_sigma_offset (cfg_sigma_offset),
    .out_valid        (lane1_valid),
    .out_tag          (lane1_tag),
    .out_pixel        (lane1_pixel)
  );

  // ===========================================================================
  // Output stream
  // ===========================================================================

  tmo_output #(
    .ADVANCE_COPIES (ADVANCE_COPIES)
  ) u_output (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .in_valid      (lane0_valid),
    .in_data       ({4'b0000, lane1_pixel, lane0_pixel}),
    .in_sof        (lane0_tag[1]),
    .in_eol        (lane0_tag[0]),
    .advance       (advance),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
