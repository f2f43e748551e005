// ---------------------------------------------------------------------------
// tmo_packet_decoder.sv : configuration packets and pixel beat positions
// ---------------------------------------------------------------------------

module tmo_packet_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

  // Input FIFO
  input  logic [74:0] fifo_data,
  input  logic        fifo_empty,
  input  logic        fifo_flush,
  output logic        fifo_read,

  // Downstream readiness
  input  logic        expand_ready,
  input  logic        grid_idle,

  // Pixel beat
  output logic        pix_valid,
  output logic [71:0] pix_data,
  output logic        pix_sof,
  output logic        pix_eol,
  output logic [9:0]  pix_x,
  output logic [10:0] pix_y,
  output logic        pix_last_line,

  // Active configuration
  output logic [10:0] cfg_width,
  output logic [10:0] cfg_height,
  output logic [15:0] cfg_la_default,
  output logic [7:0]  cfg_exponent,
  output logic [15:0] cfg_sigma_offset,
  output logic [7:0]  cfg_rate_up,
  output logic [7:0]  cfg_rate_down,
  output logic        frame_start,
  output logic        size_change
);

  localparam logic [10:0] RESET_WIDTH        = 11'd1920;
  localparam logic [10:0] RESET_HEIGHT       = 11'd1080;
  localparam logic [15:0] RESET_LA_DEFAULT   = 16'h0800;
  localparam logic [7:0]  RESET_EXPONENT     = 8'h40;
  localparam logic [15:0] RESET_SIGMA_OFFSET = 16'h0000;
  localparam logic [7:0]  RESET_RATE         = 8'h1F;

  typedef enum logic [1:0] {
    PACKET_FIRST,
    PACKET_SECOND,
    PACKET_SKIP
  } packet_state_t;

  logic          beat_last;
  logic          beat_config;
  logic          beat_sof;
  logic [71:0]   beat_data;
  logic          pixel_ready;
  logic          drop_pixel;
  logic          take;
  logic          take_config;
  logic          take_pixel;
  logic          emit;
  logic [9:0]    beat_x;
  logic [10:0]   beat_y;
  logic [10:0]   frame_height;
  logic          last_line;
  logic          packet_good;
  logic          announce;

  packet_state_t packet_state_q;
  logic          armed_q;
  logic          wait_sof_q;
  logic [9:0]    x_q;
  logic [10:0]   y_q;

  logic [10:0]   stage_width_q;
  logic [10:0]   stage_height_q;
  logic [15:0]   stage_la_default_q;
  logic [7:0]    stage_exponent_q;
  logic [15:0]   stage_sigma_offset_q;

  logic [10:0]   shadow_width_q;
  logic [10:0]   shadow_height_q;
  logic [15:0]   shadow_la_default_q;
  logic [7:0]    shadow_exponent_q;
  logic [15:0]   shadow_sigma_offset_q;
  logic [7:0]    shadow_rate_up_q;
  logic [7:0]    shadow_rate_down_q;

  // Head of the FIFO
  assign beat_last   = fifo_data[74];
  assign beat_config = fifo_data[73];
  assign beat_sof    = fifo_data[72] && !fifo_data[73];
  assign beat_data   = fifo_data[71:0];

  // Frame start in two steps
  // A start of frame first waits for the grids to finish the previous frame,
  // then announces the frame with the new configuration without reading the
  // beat, and is read once the expand has prefetched the frame's first columns.
  assign announce = advance && !fifo_empty && beat_sof && !armed_q && grid_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (fifo_flush) begin
      armed_q <= 1'b0;
    end else if (announce) begin
      armed_q <= 1'b1;
    end else if (emit && beat_sof) begin
      armed_q <= 1'b0;
    end
  end

  // Read decision
  assign pixel_ready = expand_ready && (!beat_sof || (armed_q && !frame_start));
  assign drop_pixel  = !beat_config && !beat_sof && wait_sof_q;
  assign fifo_read   = advance && !fifo_empty && (beat_config || drop_pixel || pixel_ready);

  assign take        = fifo_read;
  assign take_config = take && beat_config;
  assign take_pixel  = take && !beat_config;
  assign emit        = take_pixel && !drop_pixel;

  // Beat position
  assign beat_x       = beat_sof ? 10'd0 : x_q;
  assign beat_y       = beat_sof ? 11'd0 : y_q;
  assign frame_height = cfg_height;
  assign last_line    = (beat_y == frame_height - 11'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_sof_q <= 1'b1;
      x_q        <= '0;
      y_q        <= '0;
    end else if (fifo_flush) begin
      wait_sof_q <= 1'b1;
    end else if (emit) begin
      wait_sof_q <= beat_last && last_line;
      if (beat_last) begin
        x_q <= '0;
        y_q <= beat_y + 11'd1;
      end else begin
        x_q <= beat_x + 10'd1;
        y_q <= beat_y;
      end
    end
  end

  // Packet collection
  assign packet_good = (stage_width_q[1:0] == 2'b00)
                       && (stage_width_q >= 11'd64) && (stage_width_q <= 11'd1920)
                       && !stage_height_q[0]
                       && (stage_height_q >= 11'd16) && (stage_height_q <= 11'd1080)
                       && (stage_la_default_q >= 16'd16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_state_q <= PACKET_FIRST;
    end else if (fifo_flush || take_pixel) begin
      packet_state_q <= PACKET_FIRST;
    end else if (take_config) begin
      case (packet_state_q)
        PACKET_FIRST:  packet_state_q <= beat_last ? PACKET_FIRST : PACKET_SECOND;
        PACKET_SECOND: packet_state_q <= beat_last ? PACKET_FIRST : PACKET_SKIP;
        default:       packet_state_q <= beat_last ? PACKET_FIRST : PACKET_SKIP;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_config && packet_state_q == PACKET_FIRST) begin
      stage_width_q        <= beat_data[10:0];
      stage_height_q       <= beat_data[26:16];
      stage_la_default_q   <= beat_data[47:32];
      stage_exponent_q     <= beat_data[55:48];
      stage_sigma_offset_q <= beat_data[71:56];
    end
  end

  // Shadow registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_width_q        <= RESET_WIDTH;
      shadow_height_q       <= RESET_HEIGHT;
      shadow_la_default_q   <= RESET_LA_DEFAULT;
      shadow_exponent_q     <= RESET_EXPONENT;
      shadow_sigma_offset_q <= RESET_SIGMA_OFFSET;
      shadow_rate_up_q      <= RESET_RATE;
      shadow_rate_down_q    <= RESET_RATE;
    end else if (take_config && packet_state_q == PACKET_SECOND && beat_last && packet_good) begin
      shadow_width_q        <= stage_width_q;
      shadow_height_q       <= stage_height_q;
      shadow_la_default_q   <= stage_la_default_q;
      shadow_exponent_q     <= stage_exponent_q;
      shadow_sigma_offset_q <= stage_sigma_offset_q;
      shadow_rate_up_q      <= beat_data[7:0];
      shadow_rate_down_q    <= beat_data[15:8];
    end
  end

  // Active registers, loaded with the start of frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_width        <= RESET_WIDTH;
      cfg_height       <= RESET_HEIGHT;
      cfg_la_default   <= RESET_LA_DEFAULT;
      cfg_exponent     <= RESET_EXPONENT;
      cfg_sigma_offset <= RESET_SIGMA_OFFSET;
      cfg_rate_up      <= RESET_RATE;
      cfg_rate_down    <= RESET_RATE;
    end else if (announce) begin
      cfg_width        <= shadow_width_q;
      cfg_height       <= shadow_height_q;
      cfg_la_default   <= shadow_la_default_q;
      cfg_exponent     <= shadow_exponent_q;
      cfg_sigma_offset <= shadow_sigma_offset_q;
      cfg_rate_up      <= shadow_rate_up_q;
      cfg_rate_down    <= shadow_rate_down_q;
    end
  end

  // Frame start pulses, held until an advancing cycle takes them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      size_change <= 1'b0;
    end else if (announce) begin
      frame_start <= 1'b1;
      size_change <= (shadow_width_q != cfg_width) || (shadow_height_q != cfg_height);
    end else if (advance) begin
      frame_start <= 1'b0;
      size_change <= 1'b0;
    end
  end

  // Pixel beat register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid     <= 1'b0;
      pix_sof       <= 1'b0;
      pix_eol       <= 1'b0;
      pix_last_line <= 1'b0;
    end else if (advance) begin
      pix_valid     <= emit;
      pix_sof       <= emit && beat_sof;
      pix_eol       <= emit && beat_last;
      pix_last_line <= emit && beat_last && last_line;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && emit) begin
      pix_data <= beat_data;
      pix_x    <= beat_x;
      pix_y    <= beat_y;
    end
  end

endmodule
