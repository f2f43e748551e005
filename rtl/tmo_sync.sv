// ---------------------------------------------------------------------------
// tmo_sync.sv : two-flop synchronizer for each bit
// ---------------------------------------------------------------------------

module tmo_sync #(
  parameter int WIDTH     = 1,
  parameter bit HAS_RESET = 1'b1
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1_q;
  logic [WIDTH-1:0] sync_stage2_q;

  generate
    if (HAS_RESET) begin : g_reset
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sync_stage1_q <= '0;
          sync_stage2_q <= '0;
        end else begin
          sync_stage1_q <= d;
          sync_stage2_q <= sync_stage1_q;
        end
      end
    end else begin : g_no_reset
      always_ff @(posedge clk) begin
        sync_stage1_q <= d;
        sync_stage2_q <= sync_stage1_q;
      end
    end
  endgenerate

  assign q = sync_stage2_q;

endmodule
