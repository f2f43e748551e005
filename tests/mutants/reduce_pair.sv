// ---------------------------------------------------------------------------
// reduce_pair.sv : original and mutant reduce stage with state compared
// ---------------------------------------------------------------------------
// The stage is given the parameters of the mutated instance. Every register
// of the two copies must match, except those that the mutant may change.
// These follow the invariants of the mutant, so that the comparison holds
// at every step of an induction.

module reduce_pair #(
  parameter logic [8:0] BASE_ADDRESS = 9'd0
) (
  input logic         clk,
  input logic         rst_n,
  input logic         advance,
  input logic         frame_start,
  input logic [9:0]   in_height,
  input logic [9:0]   out_width,
  input logic         in_valid,
  input logic [15:0]  in_sample,
  input logic         in_first,
  input logic         in_last,
  input logic         room,
  input logic         read_grant,
  input logic         write_grant,
  input logic [127:0] read_data,
  input logic         port_ready,
  input logic         frame_taken,
  input logic [1:0]   reset_edges
);

  // ===========================================================================
  // Copies
  // ===========================================================================

  logic         gold_out_valid,     gate_out_valid;
  logic [15:0]  gold_out_sample,    gate_out_sample;
  logic         gold_out_first,     gate_out_first;
  logic         gold_out_last,      gate_out_last;
  logic         gold_queue_room,    gate_queue_room;
  logic         gold_read_request,  gate_read_request;
  logic         gold_write_request, gate_write_request;
  logic [1:0]   gold_write_macro,   gate_write_macro;
  logic [8:0]   gold_address,       gate_address;
  logic [31:0]  gold_write_data,    gate_write_data;
  logic         gold_port_valid,    gate_port_valid;
  logic [9:0]   gold_port_row,      gate_port_row;
  logic [9:0]   gold_port_column,   gate_port_column;
  logic [15:0]  gold_port_sample,   gate_port_sample;
  logic         gold_port_last,     gate_port_last;
  logic         gold_busy,          gate_busy;

  tmo_reduce_gold #(.BASE_ADDRESS (BASE_ADDRESS)) gold (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .advance (advance), .frame_start (frame_start),
    .in_height (in_height), .out_width (out_width), .in_valid (in_valid), .in_sample (in_sample),
    .in_first (in_first), .in_last (in_last), .out_valid (gold_out_valid),
    .out_sample (gold_out_sample), .out_first (gold_out_first), .out_last (gold_out_last),
    .room (room), .queue_room (gold_queue_room), .read_request (gold_read_request),
    .write_request (gold_write_request), .write_macro (gold_write_macro),
    .address (gold_address), .write_data (gold_write_data), .read_grant (read_grant),
    .write_grant (write_grant), .read_data (read_data), .port_valid (gold_port_valid),
    .port_row (gold_port_row), .port_column (gold_port_column), .port_sample (gold_port_sample),
    .port_last (gold_port_last), .port_ready (port_ready), .busy (gold_busy));

  tmo_reduce_gate #(.BASE_ADDRESS (BASE_ADDRESS), .MUTANT (1'b1)) gate (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .advance (advance), .frame_start (frame_start),
    .in_height (in_height), .out_width (out_width), .in_valid (in_valid), .in_sample (in_sample),
    .in_first (in_first), .in_last (in_last), .out_valid (gate_out_valid),
    .out_sample (gate_out_sample), .out_first (gate_out_first), .out_last (gate_out_last),
    .room (room), .queue_room (gate_queue_room), .read_request (gate_read_request),
    .write_request (gate_write_request), .write_macro (gate_write_macro),
    .address (gate_address), .write_data (gate_write_data), .read_grant (read_grant),
    .write_grant (write_grant), .read_data (read_data), .port_valid (gate_port_valid),
    .port_row (gate_port_row), .port_column (gate_port_column), .port_sample (gate_port_sample),
    .port_last (gate_port_last), .port_ready (port_ready), .busy (gate_busy));

  // ===========================================================================
  // Ports
  // ===========================================================================
  // busy is not compared during a reset, since it feeds only the decoder's
  // frame start, and the same reset holds that.

  always_comb begin
    assert (gold_out_valid == gate_out_valid);
    assert ({gold_out_sample, gold_out_first, gold_out_last}
            == {gate_out_sample, gate_out_first, gate_out_last});
    assert (gold_queue_room == gate_queue_room);
    assert (gold_read_request == gate_read_request);
    assert (gold_write_request == gate_write_request);
    assert (gold_write_macro == gate_write_macro);
    assert (gold_address == gate_address);
    assert (gold_write_data == gate_write_data);
    assert ({gold_port_valid, gold_port_row, gold_port_column, gold_port_sample, gold_port_last}
            == {gate_port_valid, gate_port_row, gate_port_column, gate_port_sample, gate_port_last});
    if (rst_n) begin
      assert (gold_busy == gate_busy);
    end
  end

  // ===========================================================================
  // Registers
  // ===========================================================================

  always_comb begin
    assert (gold.next_column == gate.next_column);
    assert (gold.end_odd == gate.end_odd);
    assert (gold.hs_valid == gate.hs_valid);
    assert (gold.hs_last == gate.hs_last);
    assert (gold.history == gate.history);
    assert (gold.low_sample == gate.low_sample);
    assert (gold.u_queue.write_pointer == gate.u_queue.write_pointer);
    assert (gold.u_queue.read_pointer == gate.u_queue.read_pointer);
    assert (gold.u_queue.count == gate.u_queue.count);
    assert (gold.u_queue.entries == gate.u_queue.entries);
    assert (gold.row == gate.row);
    assert (gold.word == gate.word);
    assert (gold.flushing == gate.flushing);
    assert (gold.read_done == gate.read_done);
    assert (gold.issue_valid == gate.issue_valid);
    assert (gold.capture_valid == gate.capture_valid);
    assert (gold.tree_low == gate.tree_low);
    assert (gold.tree_high == gate.tree_high);
    assert (gold.issue_select == gate.issue_select);
    assert (gold.issue_row == gate.issue_row);
    assert (gold.issue_word == gate.issue_word);
    assert (gold.issue_high == gate.issue_high);
    assert (gold.issue_incoming == gate.issue_incoming);
    assert (gold.capture_select == gate.capture_select);
    assert (gold.capture_row == gate.capture_row);
    assert (gold.capture_word == gate.capture_word);
    assert (gold.capture_high == gate.capture_high);
    assert (gold.capture_incoming == gate.capture_incoming);
    assert (gold.stored == gate.stored);
    assert (gold.tree_select == gate.tree_select);
    assert (gold.tree_row == gate.tree_row);
    assert (gold.tree_word == gate.tree_word);
    assert (gold.tree_high_ok == gate.tree_high_ok);
    assert (gold.tree_incoming == gate.tree_incoming);
    assert (gold.out_row == gate.out_row);
    assert (gold.out_column == gate.out_column);
  end

  // ===========================================================================
  // Registers that the mutant may change
  // ===========================================================================

`ifdef END_PENDING
  // The mutant's end_pending keeps its value into a reset until the first
  // edge, which its own busy lets through the gate, and the filter output
  // loaded at that edge differs until the next sample. Both are read only
  // with hs_valid.
  always_comb begin
    assert (gold.hs_odd == gate.hs_odd);
    if (rst_n || reset_edges != 2'd0) begin
      assert (gold.end_pending == gate.end_pending);
    end
    if (gold.hs_valid) begin
      assert (gold.hs_sample == gate.hs_sample);
    end
  end
`endif

`ifdef HS_ODD
  // The mutant's hs_odd survives a reset, but no sample arrives until a
  // frame start has cleared it, so it is not read before then.
  always_comb begin
    assert (gold.end_pending == gate.end_pending);
    assert (gold.hs_sample == gate.hs_sample);
    if (rst_n && frame_taken) begin
      assert (gold.hs_odd == gate.hs_odd);
    end
    if (!frame_taken) begin
      assert (!gold.hs_valid && !gold.end_pending);
    end
  end
`endif

endmodule
