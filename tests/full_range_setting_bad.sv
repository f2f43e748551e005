// ---------------------------------------------------------------------------
// full_range_setting_bad.sv : flips the output range before one capture
// ---------------------------------------------------------------------------

`define SETTING_OUTPUT seabreeze_tmo_tb.dut.u_output

module full_range_setting_bad;

  timeunit 1ns;
  timeprecision 1ps;

  logic flipped;

  // The capture condition is read 1 ns after an edge, once every register
  // has settled, so the flip covers exactly the edge of the next capture.
  initial begin
    forever begin
      @(posedge `SETTING_OUTPUT.clk);
      #1;
      if (`SETTING_OUTPUT.rst_n && `SETTING_OUTPUT.in_valid && `SETTING_OUTPUT.in_sof &&
          !`SETTING_OUTPUT.skid_valid_q)
        break;
    end

    // Flip for one cycle
    flipped = !`SETTING_OUTPUT.full_range;
    force `SETTING_OUTPUT.full_range = flipped;
    $display("SETTING BAD full_range forced to %b at %0.3f ns", flipped, $realtime);
    @(posedge `SETTING_OUTPUT.clk);
    #1;
    release `SETTING_OUTPUT.full_range;
  end

endmodule
