// ---------------------------------------------------------------------------
// expand_ready_check.sv : original expand with the level 5 ready check
// ---------------------------------------------------------------------------
// The mutant ties enough5 to 1, which reaches only the ready register. Its
// next value differs from the original's exactly where the assertion below
// fails, so a proof of the assertion on the original proves the mutant
// equivalent.

// The failing demonstration sets EXPAND to the broken copy.
`ifndef EXPAND
`define EXPAND tmo_expand_gold
`endif

module expand_ready_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [10:0] cfg_width,
  input  logic [10:0] cfg_height,
  input  logic        frame_start,
  input  logic        pos_valid,
  input  logic [2:0]  state_free,
  input  logic [33:0] written4,
  input  logic [16:0] written5,
  output logic        expand_ready,
  output logic [2:0]  state_read,
  output logic        past_first_line
);

  `EXPAND expand (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .advance (advance),
    .cfg_width (cfg_width), .cfg_height (cfg_height), .cfg_la_default (16'd0),
    .frame_start (frame_start), .pos_valid (pos_valid), .pos_x (10'd0), .pos_y (11'd0),
    .pos_sof (1'b0), .pos_eol (1'b0), .expand_ready (expand_ready),
    .col4_0 (), .col4_1 (), .col4_2 (), .fx4_0 (), .fx4_1 (), .sel4 (),
    .col5_0 (), .col5_1 (), .col5_2 (), .fx5_0 (), .fx5_1 (), .sel5 (),
    .state_read (state_read), .state_addr0 (), .state_addr1 (), .state_addr2 (),
    .state_free (state_free), .state_rdata0 (32'd0), .state_rdata1 (32'd0),
    .state_rdata2 (32'd0), .written4 (written4), .written5 (written5),
    .floor_row4 (), .floor_row5 (), .floor_valid4 (), .floor_valid5 ());

  assign past_first_line = expand.active && expand.line != 11'd0;

  always_comb begin
    if (rst_n && advance && !(frame_start || expand.pending) && expand.active_next && expand.enough4) begin
      assert (expand.enough5);
    end
  end

endmodule
