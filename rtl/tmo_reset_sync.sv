// ---------------------------------------------------------------------------
// tmo_reset_sync.sv : asynchronous assert, synchronous release
// ---------------------------------------------------------------------------

module tmo_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic sync_stage1_q;
  logic sync_stage2_q;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_stage1_q <= 1'b0;
      sync_stage2_q <= 1'b0;
    end else begin
      sync_stage1_q <= 1'b1;
      sync_stage2_q <= sync_stage1_q;
    end
  end

  // Scan test drives every flop reset straight from the port.
  assign rst_n = scan_mode ? arst_n : sync_stage2_q;

endmodule
