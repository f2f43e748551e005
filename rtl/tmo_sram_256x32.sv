// ---------------------------------------------------------------------------
// tmo_sram_256x32.sv : 256 x 32 SRAM, port 0 with read register
// ---------------------------------------------------------------------------

module tmo_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write_enable,
  input  logic [3:0]  wmask,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;
  logic        read_issued_q;
  logic        read_clk;

  // Macro, port 1 unused
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (!request),
    .web0   (!write_enable),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  ()
  );

  // Read data register
  always_ff @(posedge clk) begin
    read_issued_q <= request && !write_enable;
  end

  tmo_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued_q),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  // The macro drives dout0 only from the falling edge to just after the next
  // rising edge, so it is captured here with no logic in front.
  always_ff @(posedge read_clk) begin
    rdata <= macro_dout;
  end

endmodule
