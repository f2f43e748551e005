// ---------------------------------------------------------------------------
// tmo_output.sv : output port register, skid entry and advance
// ---------------------------------------------------------------------------

module tmo_output #(
  parameter int ADVANCE_COPIES = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_sof,
  input  logic        in_eol,
  output logic [ADVANCE_COPIES-1:0] advance,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  logic        skid_valid_q;
  logic [65:0] skid_q;
  logic        port_free;
  logic [65:0] next_beat;
  logic        next_valid;

  // The pipeline moves only while the skid entry is empty, so a beat arrives
  // here exactly when advance is high and the entry is always free for it.
  assign port_free  = !m_axis_tvalid || m_axis_tready;
  assign next_valid = skid_valid_q || in_valid;
  assign next_beat  = skid_valid_q ? skid_q
                    : (in_valid ? {in_eol, in_sof, in_data} : '0);

  // Skid entry
  // Its data loads whenever it is empty. This keeps m_axis_tready off every
  // load enable except the state flops and the port register.
  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_q <= {in_eol, in_sof, in_data};
    end
  end

  // Advance is held in one flop for each unit group, so that each copy is
  // placed near its loads. A single flop at the east edge missed setup into
  // the decoder at the west edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
      advance      <= '1;
    end else if (skid_valid_q) begin
      skid_valid_q <= !port_free;
      advance      <= {ADVANCE_COPIES{port_free}};
    end else begin
      skid_valid_q <= in_valid && !port_free;
      advance      <= {ADVANCE_COPIES{!(in_valid && !port_free)}};
    end
  end

  // Port register, zero while not valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 1'b0;
      m_axis_tdata  <= '0;
    end else if (port_free) begin
      m_axis_tvalid <= next_valid;
      m_axis_tlast  <= next_beat[65];
      m_axis_tuser  <= next_beat[64];
      m_axis_tdata  <= next_beat[63:0];
    end
  end

endmodule
