// ---------------------------------------------------------------------------
// sky130_sram_1kbyte_1rw1r_32x256_8.sv : quiet simulation model of the 1kbyte SRAM
// ---------------------------------------------------------------------------
// Port 0 timing follows the kit's macro: inputs are sampled on the rising
// edge, read data appears after the falling edge and turns unknown after the
// next rising edge. The kit's own model prints every access, which slows the
// testbench runs, so this one stays silent.

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [0:255];
  logic        select0_q;
  logic        write0_q;
  logic [3:0]  mask0_q;
  logic [7:0]  address0_q;
  logic [31:0] data0_q;
  logic        select1_q;
  logic [7:0]  address1_q;

  // port 0 input registers
  always @(posedge clk0) begin
    select0_q  <= !csb0;
    write0_q   <= !web0;
    mask0_q    <= wmask0;
    address0_q <= addr0;
    data0_q    <= din0;
    dout0      <= #1 'x;
  end

  // port 0 write and read
  always @(negedge clk0) begin
    if (select0_q && write0_q) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (mask0_q[lane]) begin
          memory[address0_q][lane*8 +: 8] = data0_q[lane*8 +: 8];
        end
      end
    end
    if (select0_q && !write0_q) begin
      dout0 <= #3 memory[address0_q];
    end
  end

  // port 1 read
  always @(posedge clk1) begin
    select1_q  <= !csb1;
    address1_q <= addr1;
    dout1      <= #1 'x;
  end

  always @(negedge clk1) begin
    if (select1_q) begin
      dout1 <= #3 memory[address1_q];
    end
  end

endmodule
