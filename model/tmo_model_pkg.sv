// ---------------------------------------------------------------------------
// tmo_model_pkg.sv : bit-exact reference model of the tone mapper
// ---------------------------------------------------------------------------

package tmo_model_pkg;

  localparam int MAX_GRID_ROWS = 34;
  localparam int MAX_GRID_COLS = 60;
  localparam int TAPS[5]       = '{1, 4, 6, 4, 1};

  // -------------------------------------------------------------------------
  // Configuration
  // -------------------------------------------------------------------------

  typedef struct {
    int unsigned width, height;
    int unsigned la_default;           // U12.4
    int unsigned exponent;             // U2.6
    int          sigma_offset;         // S3.12
    int unsigned rate_up, rate_down;
  } tmo_config_t;

  function automatic tmo_config_t tmo_reset_config();
    tmo_config_t cfg;
    cfg.width        = 1920;
    cfg.height       = 1080;
    cfg.la_default   = 'h0800;
    cfg.exponent     = 'h40;
    cfg.sigma_offset = 0;
    cfg.rate_up      = 'h1F;
    cfg.rate_down    = 'h1F;
    return cfg;
  endfunction

  function automatic logic [71:0] tmo_packet_beat(tmo_config_t cfg, int beat);
    logic [71:0] data;
    data = '0;
    if (beat == 0) begin
      data[10:0]  = 11'(cfg.width);
      data[26:16] = 11'(cfg.height);
      data[47:32] = 16'(cfg.la_default);
      data[55:48] = 8'(cfg.exponent);
      data[71:56] = 16'(cfg.sigma_offset);
    end else begin
      data[7:0]   = 8'(cfg.rate_up);
      data[15:8]  = 8'(cfg.rate_down);
    end
    return data;
  endfunction

  // Configuration as the registers hold it after a packet is accepted
  function automatic tmo_config_t tmo_packet_config(logic [71:0] beat0, logic [71:0] beat1);
    tmo_config_t cfg;
    cfg.width        = 32'(beat0[10:0]);
    cfg.height       = 32'(beat0[26:16]);
    cfg.la_default   = 32'(beat0[47:32]);
    cfg.exponent     = 32'(beat0[55:48]);
    cfg.sigma_offset = 32'($signed(beat0[71:56]));
    cfg.rate_up      = 32'(beat1[7:0]);
    cfg.rate_down    = 32'(beat1[15:8]);
    return cfg;
  endfunction

  // Fields wider than their register are judged as the packet carries them.
  function automatic bit tmo_config_legal(tmo_config_t cfg);
    tmo_config_t sent;
    sent = tmo_packet_config(tmo_packet_beat(cfg, 0), tmo_packet_beat(cfg, 1));
    return sent.width % 4 == 0 && sent.width >= 64 && sent.width <= 1920
        && sent.height % 2 == 0 && sent.height >= 16 && sent.height <= 1080
        && sent.la_default >= 16;
  endfunction

  // -------------------------------------------------------------------------
  // Lookup tables
  // -------------------------------------------------------------------------

  int  log_table[65];
  int  exp_table[65];
  int  recip_table[65];
  bit  tables_ready;

  function automatic int round_positive(real value);
    return $rtoi(value + 0.5);
  endfunction

  function automatic void tmo_build_tables();
    real k;
    if (tables_ready)
      return;
    for (int index = 0; index <= 64; index++) begin
      k = real'(index);
      log_table[index]   = round_positive(4096.0 * $ln(1.0 + k / 64.0) / $ln(2.0));
      exp_table[index]   = round_positive(32768.0 * 2.0 ** (k / 64.0));
      recip_table[index] = round_positive(65536.0 * 64.0 / (64.0 + k));
    end
    tables_ready = 1;
  endfunction

  // -------------------------------------------------------------------------
  // Lane arithmetic
  // -------------------------------------------------------------------------

  function automatic int leading_one(longint value);
    for (int position = 62; position >= 0; position--)
      if (value[position])
        return position;
    return -1;
  endfunction

  function automatic int clamp_index(int index, int count);
    if (index < 0)
      return 0;
    if (index >= count)
      return count - 1;
    return index;
  endfunction

  function automatic int unsigned tmo_luma(int unsigned r, g, b);
    int unsigned y;
    y = (54 * r + 183 * g + 19 * b + 128) >> 8;
    return (y < 1) ? 1 : y;
  endfunction

  // U5.12 logarithm of 1 <= value < 2**16
  function automatic int tmo_log2(int value);
    int e;
    int m;
    int i;
    int f;
    tmo_build_tables();
    e = leading_one(longint'(value));
    m = (value << (15 - e)) & 'h7FFF;
    i = m >> 9;
    f = m & 'h1FF;
    return e * 4096 + log_table[i] + (((log_table[i + 1] - log_table[i]) * f + 256) >> 9);
  endfunction

  function automatic int unsigned scale_channel(int unsigned channel, int recip, int shift);
    int scaled;
    scaled = (int'(channel) * recip + (1 << (shift - 1))) >> shift;
    return (scaled > 1023) ? 1023 : scaled;
  endfunction

  // Only D needs more than 32 bits.
  function automatic void tmo_lane(input int unsigned r, g, b, y, la, input tmo_config_t cfg,
                                   output int unsigned out_r, out_g, out_b);
    int     exponent;
    int     sigma_offset;
    int     log_y;
    int     log_la;
    int     log_sigma;
    int     diff;
    int     d0;
    int     d;
    int     di;
    int     df;
    int     i;
    int     f;
    int     pm;
    int     power;
    int     one_plus_power;
    longint denom;
    int     lead;
    int     denom_norm;
    int     qm;
    int     recip;
    int     shift;

    tmo_build_tables();
    exponent     = int'(8'(cfg.exponent));
    sigma_offset = int'($signed(16'(cfg.sigma_offset)));

    // log of sigma over Y, times n
    log_y     = tmo_log2(int'(y));
    log_la    = tmo_log2((la < 1) ? 1 : int'(la)) - 4 * 4096;
    log_sigma = log_la + sigma_offset;
    diff      = log_sigma - log_y;
    d0        = (exponent * diff) >>> 6;
    d         = (d0 < -12 * 4096) ? -12 * 4096 : (d0 > 12 * 4096 - 1) ? 12 * 4096 - 1 : d0;

    // 2 to the d
    di    = d >>> 12;
    df    = d & 'hFFF;
    i     = df >> 6;
    f     = df & 'h3F;
    pm    = exp_table[i] + (((exp_table[i + 1] - exp_table[i]) * f + 32) >> 6);
    power = (di >= 3) ? (pm << (di - 3)) : (pm >> (3 - di));

    // D and its reciprocal
    one_plus_power = 4096 + power;
    denom          = longint'(y) * longint'(one_plus_power);
    lead           = leading_one(denom);
    denom_norm     = int'((lead >= 15) ? (denom >> (lead - 15)) : (denom << (15 - lead)));
    i              = (denom_norm >> 9) & 63;
    f              = denom_norm & 'h1FF;
    qm             = recip_table[i] - (((recip_table[i] - recip_table[i + 1]) * f + 256) >> 9);
    recip          = (1023 * qm + 1024) >> 11;
    shift          = lead - 7;

    // channel scaling
    out_r = scale_channel(r, recip, shift);
    out_g = scale_channel(g, recip, shift);
    out_b = scale_channel(b, recip, shift);
  endfunction

  // -------------------------------------------------------------------------
  // Pyramid sizes
  // -------------------------------------------------------------------------

  // Columns or rows of pyramid level 0 to 5 for a frame dimension
  function automatic int tmo_level_size(int unsigned frame_size, int level);
    int size;
    size = frame_size / 2;
    for (int step = 0; step < level; step++)
      size = (size + 1) / 2;
    return size;
  endfunction

  // -------------------------------------------------------------------------
  // Frame model
  // -------------------------------------------------------------------------

  // Grid 0 is level 4 and grid 1 is level 5 throughout the class.
  class tmo_model;

    protected tmo_config_t active;
    protected int          grid_rows[2];
    protected int          grid_cols[2];
    protected int unsigned state[2][MAX_GRID_ROWS][MAX_GRID_COLS];
    protected bit          written[2][MAX_GRID_ROWS];
    protected bit          unknown[2][MAX_GRID_ROWS];

    protected int unsigned frame_state[2][MAX_GRID_ROWS][MAX_GRID_COLS];
    protected bit          frame_written[2][MAX_GRID_ROWS];
    protected bit          frame_unknown[2][MAX_GRID_ROWS];

    protected int          beats_per_line;
    protected int unsigned luma_sum[];

    protected int unsigned level_data[];
    protected int          level_width;
    protected int          level_height;
    protected int          level_produced;

    function new();
      core_reset();
    endfunction

    // ---------------------------------------------------------------------
    // Resets and frame control
    // ---------------------------------------------------------------------

    function void core_reset();
      active = tmo_reset_config();
      set_frame_size();
      for (int grid = 0; grid < 2; grid++)
        for (int row = 0; row < MAX_GRID_ROWS; row++) begin
          written[grid][row] = 0;
          unknown[grid][row] = 0;
          for (int col = 0; col < MAX_GRID_COLS; col++)
            state[grid][row][col] = 0;
        end
      luma_sum = new[beats_per_line * active.height];
      take_snapshot();
    endfunction

    function void invalidate_state();
      for (int grid = 0; grid < 2; grid++)
        for (int row = 0; row < MAX_GRID_ROWS; row++)
          unknown[grid][row] = 1;
    endfunction

    function void start_frame(tmo_config_t cfg);
      tmo_config_t incoming;
      incoming = tmo_packet_config(tmo_packet_beat(cfg, 0), tmo_packet_beat(cfg, 1));

      // size change clears the written flags
      if (incoming.width != active.width || incoming.height != active.height)
        for (int grid = 0; grid < 2; grid++)
          for (int row = 0; row < MAX_GRID_ROWS; row++) begin
            written[grid][row] = 0;
            unknown[grid][row] = 0;
          end

      active = incoming;
      set_frame_size();
      luma_sum = new[beats_per_line * active.height];
      take_snapshot();
    endfunction

    // The frame reads its own copy, so expected words stay valid after end_frame.
    protected function void take_snapshot();
      frame_state   = state;
      frame_written = written;
      frame_unknown = unknown;
    endfunction

    protected function void set_frame_size();
      beats_per_line = active.width / 2;
      for (int grid = 0; grid < 2; grid++) begin
        grid_rows[grid] = tmo_level_size(active.height, grid + 4);
        grid_cols[grid] = tmo_level_size(active.width, grid + 4);
      end
    endfunction

    function void put_beat(int unsigned beat_x, int unsigned line, logic [71:0] tdata);
      if (beat_x >= beats_per_line || line >= active.height)
        return;
      luma_sum[line * beats_per_line + beat_x] =
          tmo_luma(32'(tdata[11:0]), 32'(tdata[23:12]), 32'(tdata[35:24]))
        + tmo_luma(32'(tdata[47:36]), 32'(tdata[59:48]), 32'(tdata[71:60]));
    endfunction

    // ---------------------------------------------------------------------
    // Expected output
    // ---------------------------------------------------------------------

    function logic [63:0] expected_beat(int unsigned beat_x, int unsigned line, logic [71:0] tdata);
      logic [63:0] word;
      int unsigned r;
      int unsigned g;
      int unsigned b;
      int unsigned out_r;
      int unsigned out_g;
      int unsigned out_b;

      word = '0;
      for (int pixel = 0; pixel < 2; pixel++) begin
        r = 32'(tdata[36 * pixel +: 12]);
        g = 32'(tdata[36 * pixel + 12 +: 12]);
        b = 32'(tdata[36 * pixel + 24 +: 12]);
        tmo_lane(r, g, b, tmo_luma(r, g, b), la(2 * beat_x + pixel, line), active,
                 out_r, out_g, out_b);
        word[30 * pixel +: 30] = {10'(out_b), 10'(out_g), 10'(out_r)};
      end
      return word;
    endfunction

    function bit beat_known(int unsigned beat_x, int unsigned line);
      int row_pos;
      int first_row;
      for (int grid = 0; grid < 2; grid++) begin
        row_pos   = 2 * int'(line) - 1;
        first_row = row_pos >>> (6 + grid);
        if (frame_unknown[grid][clamp_index(first_row, grid_rows[grid])]
            || frame_unknown[grid][clamp_index(first_row + 1, grid_rows[grid])])
          return 0;
      end
      return 1;
    endfunction

    // ---------------------------------------------------------------------
    // Adaptation luminance
    // ---------------------------------------------------------------------

    protected function int unsigned grid_read(int grid, int row, int col);
      row = clamp_index(row, grid_rows[grid]);
      col = clamp_index(col, grid_cols[grid]);
      return frame_written[grid][row] ? frame_state[grid][row][col] : active.la_default;
    endfunction

    protected function int unsigned vertical(int grid, int row, int col, int frac);
      return (grid_read(grid, row, col) * (128 - frac) + grid_read(grid, row + 1, col) * frac + 64) >> 7;
    endfunction

    // A level 4 cell spans 64 half-pixels against a 7-bit fraction, so its fraction is doubled.
    protected function int unsigned interpolate(int grid, int unsigned x, int unsigned y);
      int cell_shift;
      int row_pos;
      int col_pos;
      int row;
      int col;
      int frac_y;
      int frac_x;

      cell_shift = 6 + grid;
      row_pos    = 2 * int'(y) - 1;
      col_pos    = 2 * int'(x) - 1;
      row        = row_pos >>> cell_shift;
      col        = col_pos >>> cell_shift;
      frac_y     = (row_pos & ((1 << cell_shift) - 1)) << (1 - grid);
      frac_x     = (col_pos & ((1 << cell_shift) - 1)) << (1 - grid);

      return (vertical(grid, row, col, frac_y) * (128 - frac_x)
              + vertical(grid, row, col + 1, frac_y) * frac_x + 64) >> 7;
    endfunction

    function int unsigned la(int unsigned x, int unsigned y);
      return (interpolate(0, x, y) + interpolate(1, x, y) + 1) >> 1;
    endfunction

    // ---------------------------------------------------------------------
    // Pyramid and state update
    // ---------------------------------------------------------------------

    function void end_frame(int unsigned lines_received);
      int  lines;
      bit  complete;

      lines    = (lines_received > active.height) ? active.height : lines_received;
      complete = (lines == active.height);

      // binning to level 0
      level_width    = beats_per_line;
      level_height   = active.height / 2;
      level_produced = lines / 2;
      level_data     = new[level_width * level_produced];
      for (int row = 0; row < level_produced; row++)
        for (int col = 0; col < level_width; col++)
          level_data[row * level_width + col] = (luma_sum[2 * row * beats_per_line + col]
                                               + luma_sum[(2 * row + 1) * beats_per_line + col]) << 2;

      // reduce to levels 1 to 5
      for (int level = 1; level <= 5; level++) begin
        reduce(complete);
        if (level >= 4)
          for (int row = 0; row < level_produced; row++)
            update_row(level - 4, row);
      end
    endfunction

    // A cut frame produces row j only once the row 2j+2 below it exists.
    protected function void reduce(bit complete);
      int          out_width;
      int          out_height;
      int          out_produced;
      int unsigned filtered[];
      int unsigned reduced[];
      int unsigned sum;

      out_width  = (level_width + 1) / 2;
      out_height = (level_height + 1) / 2;
      if (complete)
        out_produced = out_height;
      else if (level_produced >= 3)
        out_produced = (level_produced - 1) / 2;
      else
        out_produced = 0;

      // horizontal pass
      filtered = new[out_width * level_produced];
      for (int row = 0; row < level_produced; row++)
        for (int col = 0; col < out_width; col++) begin
          sum = 8;
          for (int tap = 0; tap < 5; tap++)
            sum += TAPS[tap] * level_data[row * level_width + clamp_index(2 * col + tap - 2, level_width)];
          filtered[row * out_width + col] = sum >> 4;
        end

      // vertical pass
      reduced = new[out_width * out_produced];
      for (int row = 0; row < out_produced; row++)
        for (int col = 0; col < out_width; col++) begin
          sum = 8;
          for (int tap = 0; tap < 5; tap++)
            sum += TAPS[tap] * filtered[clamp_index(2 * row + tap - 2, level_height) * out_width + col];
          reduced[row * out_width + col] = sum >> 4;
        end

      level_data     = reduced;
      level_width    = out_width;
      level_height   = out_height;
      level_produced = out_produced;
    endfunction

    // An unknown row becomes known only when both rates are 255, because only then is S' = M.
    protected function void update_row(int grid, int row);
      int unsigned sample;
      int unsigned old;
      int unsigned step;
      bit          blend;

      if (unknown[grid][row]) begin
        if (active.rate_up != 255 || active.rate_down != 255)
          return;
        unknown[grid][row] = 0;
        written[grid][row] = 0;
      end

      blend = written[grid][row];
      for (int col = 0; col < grid_cols[grid]; col++) begin
        sample = level_data[row * level_width + col];
        old    = state[grid][row][col];
        if (!blend)
          state[grid][row][col] = sample;
        else if (sample > old) begin
          step = ((sample - old) * (active.rate_up + 1) + 128) >> 8;
          state[grid][row][col] = old + step;
        end else begin
          step = ((old - sample) * (active.rate_down + 1) + 128) >> 8;
          state[grid][row][col] = old - step;
        end
      end
      written[grid][row] = 1;
    endfunction

    // ---------------------------------------------------------------------
    // State access
    // ---------------------------------------------------------------------

    function int unsigned state4(int r, int c);
      return grid_cell(0, r, c);
    endfunction

    function int unsigned state5(int r, int c);
      return grid_cell(1, r, c);
    endfunction

    function bit flag4(int r);
      return (r >= 0 && r < MAX_GRID_ROWS) ? written[0][r] : 0;
    endfunction

    function bit flag5(int r);
      return (r >= 0 && r < MAX_GRID_ROWS) ? written[1][r] : 0;
    endfunction

    function bit known4(int r);
      return (r >= 0 && r < MAX_GRID_ROWS) ? !unknown[0][r] : 1;
    endfunction

    function bit known5(int r);
      return (r >= 0 && r < MAX_GRID_ROWS) ? !unknown[1][r] : 1;
    endfunction

    protected function int unsigned grid_cell(int grid, int r, int c);
      if (r < 0 || r >= MAX_GRID_ROWS || c < 0 || c >= MAX_GRID_COLS)
        return 0;
      return state[grid][r][c];
    endfunction

  endclass

endpackage
