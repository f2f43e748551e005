// ---------------------------------------------------------------------------
// full_range_setting_check.sv : output range setting stable at frame captures
// ---------------------------------------------------------------------------

module full_range_setting_check (
  input logic clk,
  input logic rst_n,
  input logic in_valid,
  input logic in_sof,
  input logic skid_valid_q,
  input logic full_range
);

  timeunit 1ns;
  timeprecision 1ps;

  logic full_range_q;
  logic capture;
  logic moved;
  bit   changed       = 1'b0;
  int   cycles_since  = 0;
  int   fewest_cycles = 0;
  int   captures      = 0;
  int   failures      = 0;

  // The path from the decoder's active setting through this stage's range
  // mux has two core cycles for setup. A capture is only safe when the
  // setting did not change at the edge before it.
  assign capture = in_valid && in_sof && !skid_valid_q;
  assign moved   = full_range !== full_range_q;

  always @(posedge clk) begin
    full_range_q <= full_range;

    // Cycles since the last change
    if (rst_n && moved) begin
      changed      = 1'b1;
      cycles_since = 1;
    end else begin
      cycles_since++;
    end

    // Frame captures
    if (rst_n && capture) begin
      captures++;
      if (changed && (fewest_cycles == 0 || cycles_since < fewest_cycles))
        fewest_cycles = cycles_since;
      if (moved) begin
        failures++;
        $display("SETTING CHECK FAIL %0.3f ns: full_range went from %b to %b at the previous edge",
                 $realtime, full_range_q, full_range);
      end
    end
  end

  // Summary
  final begin
    string fewest;

    fewest = fewest_cycles > 0 ? $sformatf("%0d", fewest_cycles) : "none";
    if (failures == 0 && captures > 0) begin
      $display("SETTING CHECK PASS captures %0d, fewest cycles since a change %s", captures, fewest);
    end else begin
      $display("SETTING CHECK FAIL captures %0d, failures %0d, fewest cycles since a change %s",
               captures, failures, fewest);
      $error("output range setting check failed");
    end
  end

endmodule

bind tmo_output full_range_setting_check u_setting_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .in_valid     (in_valid),
  .in_sof       (in_sof),
  .skid_valid_q (skid_valid_q),
  .full_range   (full_range)
);
