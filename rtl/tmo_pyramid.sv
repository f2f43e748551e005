// ---------------------------------------------------------------------------
// tmo_pyramid.sv : luminance pyramid, line buffers and their arbitration
// ---------------------------------------------------------------------------

module tmo_pyramid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic [11:0] in_y0,
  input  logic [11:0] in_y1,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic [9:0]  in_x,
  input  logic [10:0] in_y,
  input  logic [10:0] cfg_width,
  input  logic [10:0] cfg_height,
  input  logic        frame_start,
  output logic        out4_valid,
  output logic [5:0]  out4_row,
  output logic [5:0]  out4_col,
  output logic [15:0] out4_sample,
  output logic        out4_last,
  input  logic        out4_ready,
  output logic        out5_valid,
  output logic [4:0]  out5_row,
  output logic [4:0]  out5_col,
  output logic [15:0] out5_sample,
  output logic        out5_last,
  input  logic        out5_ready,
  output logic        busy
);

  // ---------------------------------------------------------------------------
  // Frame sizes
  // ---------------------------------------------------------------------------

  logic [10:0] frame_height;
  logic [9:0]  level_width  [6];
  logic [9:0]  level_height [6];
  logic [6:0]  quad_count;

  // Nested halving with rounding up equals one division by 2^(k+1) rounded up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_height <= 11'd1080;
      quad_count   <= 7'd120;
      for (int k = 0; k < 6; k++) begin
        level_width[k]  <= 10'((12'd1920 + (12'd2 << k) - 12'd1) >> (k + 1));
        level_height[k] <= 10'((12'd1080 + (12'd2 << k) - 12'd1) >> (k + 1));
      end
    end else if (advance && frame_start) begin
      frame_height <= cfg_height;
      quad_count   <= 7'((12'(cfg_width) + 12'd15) >> 4);
      for (int k = 0; k < 6; k++) begin
        level_width[k]  <= 10'((12'(cfg_width) + (12'd2 << k) - 12'd1) >> (k + 1));
        level_height[k] <= 10'((12'(cfg_height) + (12'd2 << k) - 12'd1) >> (k + 1));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line buffer macros
  // ---------------------------------------------------------------------------

  logic        lb_request [8];
  logic        lb_write   [8];
  logic [8:0]  lb_address [8];
  logic [31:0] lb_wdata   [8];
  logic [31:0] lb_rdata   [8];

  logic        group_a_request [4];
  logic        group_a_write   [4];
  logic [8:0]  group_a_address [4];
  logic [31:0] group_a_wdata   [4];
  logic        group_b_request [4];
  logic        group_b_write   [4];
  logic [8:0]  group_b_address [4];
  logic [31:0] group_b_wdata   [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      lb_request[m]   = group_a_request[m];
      lb_write[m]     = group_a_write[m];
      lb_address[m]   = group_a_address[m];
      lb_wdata[m]     = group_a_wdata[m];
      lb_request[4+m] = group_b_request[m];
      lb_write[4+m]   = group_b_write[m];
      lb_address[4+m] = group_b_address[m];
      lb_wdata[4+m]   = group_b_wdata[m];
    end
  end

  tmo_sram_512x32 u_lb0 (.clk (clk), .scan_en (scan_en), .request (lb_request[0]),
    .write_enable (lb_write[0]), .wmask (4'hF), .addr (lb_address[0]), .wdata (lb_wdata[0]),
    .rdata (lb_rdata[0]));
  tmo_sram_512x32 u_lb1 (.clk (clk), .scan_en (scan_en), .request (lb_request[1]),
    .write_enable (lb_write[1]), .wmask (4'hF), .addr (lb_address[1]), .wdata (lb_wdata[1]),
    .rdata (lb_rdata[1]));
  tmo_sram_512x32 u_lb2 (.clk (clk), .scan_en (scan_en), .request (lb_request[2]),
    .write_enable (lb_write[2]), .wmask (4'hF), .addr (lb_address[2]), .wdata (lb_wdata[2]),
    .rdata (lb_rdata[2]));
  tmo_sram_512x32 u_lb3 (.clk (clk), .scan_en (scan_en), .request (lb_request[3]),
    .write_enable (lb_write[3]), .wmask (4'hF), .addr (lb_address[3]), .wdata (lb_wdata[3]),
    .rdata (lb_rdata[3]));
  tmo_sram_512x32 u_lb4 (.clk (clk), .scan_en (scan_en), .request (lb_request[4]),
    .write_enable (lb_write[4]), .wmask (4'hF), .addr (lb_address[4]), .wdata (lb_wdata[4]),
    .rdata (lb_rdata[4]));
  tmo_sram_512x32 u_lb5 (.clk (clk), .scan_en (scan_en), .request (lb_request[5]),
    .write_enable (lb_write[5]), .wmask (4'hF), .addr (lb_address[5]), .wdata (lb_wdata[5]),
    .rdata (lb_rdata[5]));
  tmo_sram_512x32 u_lb6 (.clk (clk), .scan_en (scan_en), .request (lb_request[6]),
    .write_enable (lb_write[6]), .wmask (4'hF), .addr (lb_address[6]), .wdata (lb_wdata[6]),
    .rdata (lb_rdata[6]));
  tmo_sram_512x32 u_lb7 (.clk (clk), .scan_en (scan_en), .request (lb_request[7]),
    .write_enable (lb_write[7]), .wmask (4'hF), .addr (lb_address[7]), .wdata (lb_wdata[7]),
    .rdata (lb_rdata[7]));

  logic [3:0][31:0] group_a_rdata;
  logic [3:0][31:0] group_b_rdata;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      group_a_rdata[m] = lb_rdata[m];
      group_b_rdata[m] = lb_rdata[4+m];
    end
  end

  // ---------------------------------------------------------------------------
  // Binning
  // ---------------------------------------------------------------------------

  logic        level0_valid;
  logic [15:0] level0_sample;
  logic        level0_first;
  logic        level0_last;

  logic        bin_write_request;
  logic [1:0]  bin_write_macro;
  logic [8:0]  bin_write_address;
  logic [31:0] bin_write_data;
  logic        bin_read_request;
  logic [8:0]  bin_read_address;
  logic        bin_read_grant;
  logic        bin_busy;

  tmo_binning u_binning (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .frame_start   (frame_start),
    .in_valid      (in_valid),
    .in_y0         (in_y0),
    .in_y1         (in_y1),
    .in_eol        (in_eol),
    .in_x          (in_x),
    .in_y          (in_y),
    .height        (frame_height),
    .quad_count    (quad_count),
    .out_valid     (level0_valid),
    .out_sample    (level0_sample),
    .out_first     (level0_first),
    .out_last      (level0_last),
    .write_request (bin_write_request),
    .write_macro   (bin_write_macro),
    .write_address (bin_write_address),
    .write_data    (bin_write_data),
    .read_request  (bin_read_request),
    .read_address  (bin_read_address),
    .read_grant    (bin_read_grant),
    .read_data     (group_a_rdata),
    .busy          (bin_busy)
  );

  // ---------------------------------------------------------------------------
  // Reduce stages
  // ---------------------------------------------------------------------------

  localparam logic [8:0] STAGE_BASE [1:5] = '{9'd0, 9'd0, 9'd128, 9'd192, 9'd224};

  logic        stage_in_valid    [1:6];
  logic [15:0] stage_in_sample   [1:6];
  logic        stage_in_first    [1:6];
  logic        stage_in_last     [1:6];
  logic        stage_queue_room  [1:6];
  logic        stage_read_request  [1:5];
  logic        stage_write_request [1:5];
  logic [1:0]  stage_write_macro   [1:5];
  logic [8:0]  stage_address       [1:5];
  logic [31:0] stage_write_data    [1:5];
  logic        stage_busy          [1:5];
  logic        stage1_read_grant;
  logic        stage1_write_grant;
  logic        read_grant_b        [2:5];
  logic        write_grant_b       [2:5];
  logic        port_valid  [4:5];
  logic [9:0]  port_row    [4:5];
  logic [9:0]  port_column [4:5];
  logic [15:0] port_sample [4:5];
  logic        port_last   [4:5];

  assign stage_in_valid[1]   = level0_valid;
  assign stage_in_sample[1]  = level0_sample;
  assign stage_in_first[1]   = level0_first;
  assign stage_in_last[1]    = level0_last;
  assign stage_queue_room[6] = 1'b1;

  tmo_reduce #(.BASE_ADDRESS (STAGE_BASE[1])) u_reduce1 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .advance (advance),
    .frame_start (frame_start),
    .in_height (level_height[0]), .out_width (level_width[1]),
    .in_valid (stage_in_valid[1]), .in_sample (stage_in_sample[1]),
    .in_first (stage_in_first[1]), .in_last (stage_in_last[1]),
    .out_valid (stage_in_valid[2]), .out_sample (stage_in_sample[2]),
    .out_first (stage_in_first[2]), .out_last (stage_in_last[2]),
    .room (stage_queue_room[2]), .queue_room (stage_queue_room[1]),
    .read_request (stage_read_request[1]), .write_request (stage_write_request[1]),
    .write_macro (stage_write_macro[1]), .address (stage_address[1]),
    .write_data (stage_write_data[1]), .read_grant (stage1_read_grant),
    .write_grant (stage1_write_grant), .read_data (group_a_rdata),
    .port_valid (), .port_row (), .port_column (), .port_sample (), .port_last (),
    .port_ready (1'b0), .busy (stage_busy[1]));

  tmo_reduce #(.BASE_ADDRESS (STAGE_BASE[2])) u_reduce2 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .advance (advance),
    .frame_start (frame_start),
    .in_height (level_height[1]), .out_width (level_width[2]),
    .in_valid (stage_in_valid[2]), .in_sample (stage_in_sample[2]),
    .in_first (stage_in_first[2]), .in_last (stage_in_last[2]),
    .out_valid (stage_in_valid[3]), .out_sample (stage_in_sample[3]),
    .out_first (stage_in_first[3]), .out_last (stage_in_last[3]),
    .room (stage_queue_room[3]), .queue_room (stage_queue_room[2]),
    .read_request (stage_read_request[2]), .write_request (stage_write_request[2]),
    .write_macro (stage_write_macro[2]), .address (stage_address[2]),
    .write_data (stage_write_data[2]), .read_grant (read_grant_b[2]),
    .write_grant (write_grant_b[2]), .read_data (group_b_rdata),
    .port_valid (), .port_row (), .port_column (), .port_sample (), .port_last (),
    .port_ready (1'b0), .busy (stage_busy[2]));

  tmo_reduce #(.BASE_ADDRESS (STAGE_BASE[3])) u_reduce3 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .advance (advance),
    .frame_start (frame_start),
    .in_height (level_height[2]), .out_width (level_width[3]),
    .in_valid (stage_in_valid[3]), .in_sample (stage_in_sample[3]),
    .in_first (stage_in_first[3]), .in_last (stage_in_last[3]),
    .out_valid (stage_in_valid[4]), .out_sample (stage_in_sample[4]),
    .out_first (stage_in_first[4]), .out_last (stage_in_last[4]),
    .room (stage_queue_room[4]), .queue_room (stage_queue_room[3]),
    .read_request (stage_read_request[3]), .write_request (stage_write_request[3]),
    .write_macro (stage_write_macro[3]), .address (stage_address[3]),
    .write_data (stage_write_data[3]), .read_grant (read_grant_b[3]),
    .write_grant (write_grant_b[3]), .read_data (group_b_rdata),
    .port_valid (), .port_row (), .port_column (), .port_sample (), .port_last (),
    .port_ready (1'b0), .busy (stage_busy[3]));

  tmo_reduce #(.BASE_ADDRESS (STAGE_BASE[4]), .HAS_PORT (1'b1)) u_reduce4 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .advance (advance),
    .frame_start (frame_start),
    .in_height (level_height[3]), .out_width (level_width[4]),
    .in_valid (stage_in_valid[4]), .in_sample (stage_in_sample[4]),
    .in_first (stage_in_first[4]), .in_last (stage_in_last[4]),
    .out_valid (stage_in_valid[5]), .out_sample (stage_in_sample[5]),
    .out_first (stage_in_first[5]), .out_last (stage_in_last[5]),
    .room (stage_queue_room[5]), .queue_room (stage_queue_room[4]),
    .read_request (stage_read_request[4]), .write_request (stage_write_request[4]),
    .write_macro (stage_write_macro[4]), .address (stage_address[4]),
    .write_data (stage_write_data[4]), .read_grant (read_grant_b[4]),
    .write_grant (write_grant_b[4]), .read_data (group_b_rdata),
    .port_valid (port_valid[4]), .port_row (port_row[4]), .port_column (port_column[4]),
    .port_sample (port_sample[4]), .port_last (port_last[4]),
    .port_ready (out4_ready), .busy (stage_busy[4]));

  tmo_reduce #(.BASE_ADDRESS (STAGE_BASE[5]), .HAS_PORT (1'b1)) u_reduce5 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .advance (advance),
    .frame_start (frame_start),
    .in_height (level_height[4]), .out_width (level_width[5]),
    .in_valid (stage_in_valid[5]), .in_sample (stage_in_sample[5]),
    .in_first (stage_in_first[5]), .in_last (stage_in_last[5]),
    .out_valid (stage_in_valid[6]), .out_sample (stage_in_sample[6]),
    .out_first (stage_in_first[6]), .out_last (stage_in_last[6]),
    .room (stage_queue_room[6]), .queue_room (stage_queue_room[5]),
    .read_request (stage_read_request[5]), .write_request (stage_write_request[5]),
    .write_macro (stage_write_macro[5]), .address (stage_address[5]),
    .write_data (stage_write_data[5]), .read_grant (read_grant_b[5]),
    .write_grant (write_grant_b[5]), .read_data (group_b_rdata),
    .port_valid (port_valid[5]), .port_row (port_row[5]), .port_column (port_column[5]),
    .port_sample (port_sample[5]), .port_last (port_last[5]),
    .port_ready (out5_ready), .busy (stage_busy[5]));

  // ---------------------------------------------------------------------------
  // Group A arbitration
  // ---------------------------------------------------------------------------

  logic read_last_a;
  logic read_a;

  // A macro read is never issued in the cycle after another read of the same
  // group, so that the word held at the macro register survives a stall until
  // its consumer captures it two advancing cycles after the read. Binning
  // writes are never refused, because the input beats cannot be held.
  assign bin_read_grant    = !read_last_a && !bin_write_request && bin_read_request;
  assign stage1_read_grant = !read_last_a && !bin_write_request && !bin_read_request
                          && stage_read_request[1];
  assign read_a            = bin_read_grant || stage1_read_grant;

  assign stage1_write_grant = !read_a && stage_write_request[1]
                           && !(bin_write_request && bin_write_macro == stage_write_macro[1]);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic bin_write_here;
      logic stage_write_here;
      bin_write_here   = bin_write_request && (bin_write_macro == 2'(m));
      stage_write_here = stage1_write_grant && (stage_write_macro[1] == 2'(m));
      group_a_request[m] = advance && (read_a || bin_write_here || stage_write_here);
      group_a_write[m]   = !read_a;
      if (bin_read_grant) begin
        group_a_address[m] = bin_read_address;
      end else if (bin_write_here) begin
        group_a_address[m] = bin_write_address;
      end else begin
        group_a_address[m] = stage_address[1];
      end
      group_a_wdata[m] = bin_write_here ? bin_write_data : stage_write_data[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last_a <= 1'b0;
    end else if (advance) begin
      read_last_a <= read_a;
    end
  end

  // ---------------------------------------------------------------------------
  // Group B arbitration
  // ---------------------------------------------------------------------------

  logic       read_last_b;
  logic       read_b;
  logic [8:0] read_address_b;

  // Reads go to the lowest stage first, writes fill the cycles between reads.
  always_comb begin
    logic [3:0] macro_taken;
    read_b         = 1'b0;
    read_address_b = stage_address[2];
    for (int k = 2; k <= 5; k++) begin
      read_grant_b[k] = !read_last_b && !read_b && stage_read_request[k];
      if (read_grant_b[k]) begin
        read_address_b = stage_address[k];
      end
      read_b = read_b || read_grant_b[k];
    end

    macro_taken = '0;
    for (int m = 0; m < 4; m++) begin
      group_b_request[m] = advance && read_b;
      group_b_write[m]   = !read_b;
      group_b_address[m] = read_address_b;
      group_b_wdata[m]   = stage_write_data[2];
    end
    for (int k = 2; k <= 5; k++) begin
      write_grant_b[k] = !read_b && stage_write_request[k] && !macro_taken[stage_write_macro[k]];
      if (write_grant_b[k]) begin
        macro_taken[stage_write_macro[k]]     = 1'b1;
        group_b_request[stage_write_macro[k]] = advance;
        group_b_address[stage_write_macro[k]] = stage_address[k];
        group_b_wdata[stage_write_macro[k]]   = stage_write_data[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last_b <= 1'b0;
    end else if (advance) begin
      read_last_b <= read_b;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign out4_valid  = port_valid[4];
  assign out4_row    = port_row[4][5:0];
  assign out4_col    = port_column[4][5:0];
  assign out4_sample = port_sample[4];
  assign out4_last   = port_last[4];
  assign out5_valid  = port_valid[5];
  assign out5_row    = port_row[5][4:0];
  assign out5_col    = port_column[5][4:0];
  assign out5_sample = port_sample[5];
  assign out5_last   = port_last[5];

  assign busy = bin_busy || stage_busy[1] || stage_busy[2] || stage_busy[3] || stage_busy[4]
             || stage_busy[5];

endmodule
