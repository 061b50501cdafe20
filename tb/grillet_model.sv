`timescale 1ns/1ps

package grillet_model;

  localparam int CHANNELS = 32;
  localparam int SAMPLES = 256;
  localparam int FREQS = 8;
  localparam int CODES = 8;
  localparam int CHIPS = 16;
  localparam int ENTRIES = 2048;
  localparam int WINDOW_BEATS = 2048;
  localparam int MAX_PENS = 4;
  localparam logic [31:0] ID_VALUE = 32'h4752_4C54;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_FRAME = 16'h0002;
  localparam logic [15:0] ADDR_LAST_PENS = 16'h0003;
  localparam logic [15:0] ADDR_FRAMING_ERRORS = 16'h0004;
  localparam logic [15:0] ADDR_BIN = 16'h0010;
  localparam logic [15:0] ADDR_CODE = 16'h0018;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0020;
  localparam logic [15:0] ADDR_PEN_LIMIT = 16'h0021;
  localparam logic [15:0] ADDR_ENABLE = 16'h0022;
  localparam logic [15:0] ADDR_COMMIT = 16'h0023;
  localparam logic [15:0] ADDR_ACTIVE_BIN = 16'h0030;
  localparam logic [15:0] ADDR_ACTIVE_CODE = 16'h0038;
  localparam logic [15:0] ADDR_ACTIVE_THRESHOLD = 16'h0040;
  localparam logic [15:0] ADDR_ACTIVE_PEN_LIMIT = 16'h0041;
  localparam logic [15:0] ADDR_ACTIVE_ENABLE = 16'h0042;
  localparam logic [15:0] ADDR_CUBE = 16'h1000;

  typedef struct packed {
    logic [7:0][6:0]  bin;
    logic [7:0][15:0] code;
    logic [31:0]      threshold;
    logic [2:0]       pen_limit;
    logic             enable;
  } config_t;

  typedef enum int {
    BEAT_HEADER,
    BEAT_DATA,
    BEAT_SUMMARY,
    BEAT_RESET_SUMMARY
  } beat_kind_t;

  typedef struct {
    logic [63:0] data;
    logic        first;
    logic        last;
    beat_kind_t  kind;
  } beat_t;

  typedef enum int {
    FILL_DROPPED,
    FILL_TAKEN,
    FILL_COMPLETE,
    FILL_EARLY_LAST,
    FILL_MISSING_LAST
  } fill_event_t;

  // cosine table
  int cos_table[256];

  function automatic void build_tables();
    real pi;
    real value;
    pi = 3.14159265358979323846;
    /*verilator unroll_disable*/ for (int p = 0; p < 256; p++) begin
      value = 127.0 * $cos(2.0 * pi * p / 256.0);
      if (value >= 0.0)
        cos_table[p] = $rtoi(value + 0.5);
      else
        cos_table[p] = -$rtoi(0.5 - value);
    end
  endfunction

  // build_tables must have run; self_check starts with it
  function automatic int cos_tab(int phase);
    return cos_table[phase & 255];
  endfunction

  function automatic int sin_tab(int phase);
    return cos_tab((phase - 64) & 255);
  endfunction

  function automatic int trailing_zeros(int bin);
    int t;
    t = 0;
    while (t < 7 && ((bin >> t) & 1) == 0)
      t++;
    return t;
  endfunction

  function automatic longint table_energy(int t);
    longint sum;
    int b;
    b = 1 << t;
    sum = 0;
    /*verilator unroll_disable*/ for (int n = 0; n < SAMPLES; n++)
      sum += longint'(cos_tab(b * n)) * longint'(cos_tab(b * n));
    return sum;
  endfunction

  function automatic longint rebuild_gain(int t);
    longint energy;
    energy = table_energy(t);
    return ((64'sd1 <<< 36) + energy / 2) / energy;
  endfunction

  function automatic longint bin_energy(int bin);
    longint sum;
    sum = 0;
    /*verilator unroll_disable*/ for (int n = 0; n < SAMPLES; n++)
      sum += longint'(cos_tab(bin * n)) * longint'(cos_tab(bin * n));
    return sum;
  endfunction

  function automatic longint bin_cross(int bin);
    longint sum;
    sum = 0;
    /*verilator unroll_disable*/ for (int n = 0; n < SAMPLES; n++)
      sum += longint'(cos_tab(bin * n)) * longint'(sin_tab(bin * n));
    return sum;
  endfunction

  // frame buffer and cube
  int frame_x[CHANNELS][SAMPLES];
  int cube_i[ENTRIES];
  int cube_q[ENTRIES];

  function automatic int entry_index(int f, int c, int e);
    return f * 256 + c * 32 + e;
  endfunction

  function automatic void store_beat(int k, logic [63:0] data);
    int n;
    int base;
    n = k / 8;
    base = 4 * (k % 8);
    /*verilator unroll_disable*/ for (int j = 0; j < 4; j++)
      frame_x[base + j][n] = int'($signed(data[16 * j +: 16]));
  endfunction


  // one electrode, one bin, one code
  function automatic void correlate(int e, int bin, logic [15:0] code, output int i_sum, output int q_sum);
    int chip_i;
    int chip_q;
    int phase;
    i_sum = 0;
    q_sum = 0;
    /*verilator unroll_disable*/ for (int k = 0; k < CHIPS; k++) begin
      chip_i = 0;
      chip_q = 0;
      /*verilator unroll_disable*/ for (int n = 16 * k; n < 16 * k + 16; n++) begin
        phase = (bin * n) & 255;
        chip_i += frame_x[e][n] * cos_tab(phase);
        chip_q += frame_x[e][n] * sin_tab(phase);
      end
      if (code[k]) begin
        i_sum -= chip_i;
        q_sum -= chip_q;
      end else begin
        i_sum += chip_i;
        q_sum += chip_q;
      end
    end
  endfunction

  function automatic void compute_cube(config_t cfg);
    int chip_i[CHIPS];
    int chip_q[CHIPS];
    int phase;
    int i_sum;
    int q_sum;
    /*verilator unroll_disable*/ for (int e = 0; e < CHANNELS; e++) begin
      /*verilator unroll_disable*/ for (int f = 0; f < FREQS; f++) begin
        /*verilator unroll_disable*/ for (int k = 0; k < CHIPS; k++) begin
          chip_i[k] = 0;
          chip_q[k] = 0;
          /*verilator unroll_disable*/ for (int n = 16 * k; n < 16 * k + 16; n++) begin
            phase = (int'(cfg.bin[f]) * n) & 255;
            chip_i[k] += frame_x[e][n] * cos_tab(phase);
            chip_q[k] += frame_x[e][n] * sin_tab(phase);
          end
        end
        for (int c = 0; c < CODES; c++) begin
          i_sum = 0;
          q_sum = 0;
          /*verilator unroll_disable*/ for (int k = 0; k < CHIPS; k++) begin
            if (cfg.code[c][k]) begin
              i_sum -= chip_i[k];
              q_sum -= chip_q[k];
            end else begin
              i_sum += chip_i[k];
              q_sum += chip_q[k];
            end
          end
          cube_i[entry_index(f, c, e)] = i_sum;
          cube_q[entry_index(f, c, e)] = q_sum;
        end
      end
    end
  endfunction

  function automatic longint magnitude(int i_value, int q_value);
    longint a;
    longint b;
    a = longint'(i_value);
    b = longint'(q_value);
    if (a < 0)
      a = -a;
    if (b < 0)
      b = -b;
    return a + b;
  endfunction

  // reported holds one bit per (frequency, code) pair, f * 8 + c
  function automatic int peak_search(config_t cfg, logic [63:0] reported, output longint peak_mag);
    int best;
    longint m;
    best = -1;
    peak_mag = -1;
    /*verilator unroll_disable*/ for (int i = 0; i < ENTRIES; i++) begin
      if (cfg.bin[i / 256] == 0)
        continue;
      if (reported[i / 32])
        continue;
      m = magnitude(cube_i[i], cube_q[i]);
      if (m > peak_mag) begin
        peak_mag = m;
        best = i;
      end
    end
    return best;
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  // samples that the last survey's cancellations clipped
  int cancel_clipped;

  function automatic void cancel_pen(config_t cfg, int f, int c);
    int bin;
    longint gain;
    longint amp_i;
    longint amp_q;
    longint y;
    int phase;
    int idx;
    bin = int'(cfg.bin[f]);
    gain = rebuild_gain(trailing_zeros(bin));
    /*verilator unroll_disable*/ for (int e = 0; e < CHANNELS; e++) begin
      idx = entry_index(f, c, e);
      amp_i = (longint'(cube_i[idx]) * gain + 64'sd32768) >>> 16;
      amp_q = (longint'(cube_q[idx]) * gain + 64'sd32768) >>> 16;
      /*verilator unroll_disable*/ for (int n = 0; n < SAMPLES; n++) begin
        phase = (bin * n) & 255;
        y = (amp_i * cos_tab(phase) + amp_q * sin_tab(phase) + 64'sd524288) >>> 20;
        if (cfg.code[c][n / 16])
          y = -y;
        if (longint'(frame_x[e][n]) - y != longint'(saturate16(longint'(frame_x[e][n]) - y)))
          cancel_clipped++;
        frame_x[e][n] = saturate16(longint'(frame_x[e][n]) - y);
      end
    end
  endfunction

  // packet beats
  function automatic logic [63:0] header_word(int frame, int slot, int f, int c, int e, longint mag);
    logic [63:0] word;
    word = '0;
    word[63:48] = 16'(frame);
    word[47:46] = 2'(slot);
    word[45:43] = 3'(f);
    word[42:40] = 3'(c);
    word[39:35] = 5'(e);
    word[32:0] = 33'(mag);
    return word;
  endfunction

  function automatic logic [63:0] data_word(int i_value, int q_value);
    return {32'(i_value), 32'(q_value)};
  endfunction

  function automatic logic [63:0] summary_word(int frame, bit reset, bit framing, int pens);
    logic [63:0] word;
    word = '0;
    word[63:48] = 16'(frame);
    word[47] = reset;
    word[46] = framing;
    word[34:32] = 3'(pens);
    return word;
  endfunction

  function automatic beat_t make_beat(logic [63:0] data, bit first, bit last, beat_kind_t kind);
    beat_t beat;
    beat.data = data;
    beat.first = first;
    beat.last = last;
    beat.kind = kind;
    return beat;
  endfunction

  function automatic beat_t reset_summary();
    return make_beat(summary_word(0, 1, 0, 0), 1, 1, BEAT_RESET_SUMMARY);
  endfunction

  function automatic int active_pen_limit(config_t cfg);
    return (cfg.pen_limit > 4) ? 4 : int'(cfg.pen_limit);
  endfunction

  // survey of the window in frame_x, results below
  beat_t  survey_beats[$];
  int     survey_pens;
  int     survey_passes;
  int     pass_i[MAX_PENS][ENTRIES];
  int     pass_q[MAX_PENS][ENTRIES];
  int     peak_entry[MAX_PENS];
  longint peak_value[MAX_PENS];

  function automatic void survey(config_t cfg, int frame, bit framing);
    int limit;
    int best;
    longint best_mag;
    logic [63:0] reported;
    int f;
    int c;
    int e;
    int idx;
    survey_beats.delete();
    survey_pens = 0;
    survey_passes = 0;
    cancel_clipped = 0;
    reported = '0;
    limit = active_pen_limit(cfg);
    /*verilator unroll_disable*/ for (int p = 0; p < limit; p++) begin
      compute_cube(cfg);
      survey_passes = p + 1;
      pass_i[p] = cube_i;
      pass_q[p] = cube_q;
      best = peak_search(cfg, reported, best_mag);
      peak_entry[p] = best;
      peak_value[p] = best_mag;
      if (best < 0 || best_mag < longint'(cfg.threshold))
        break;
      f = best / 256;
      c = (best / 32) % 8;
      e = best % 32;
      survey_beats.push_back(make_beat(header_word(frame, p, f, c, e, best_mag), 1, 0, BEAT_HEADER));
      /*verilator unroll_disable*/ for (int k = 0; k < CHANNELS; k++) begin
        idx = entry_index(f, c, k);
        survey_beats.push_back(make_beat(data_word(cube_i[idx], cube_q[idx]), 0, k == CHANNELS - 1, BEAT_DATA));
      end
      survey_pens = p + 1;
      reported[f * 8 + c] = 1;
      if (p + 1 < limit)
        cancel_pen(cfg, f, c);
    end
    survey_beats.push_back(make_beat(summary_word(frame, 0, framing, survey_pens), 1, 1, BEAT_SUMMARY));
  endfunction

  // framing of the sample stream
  bit fill_dropping;
  int fill_count;

  function automatic void fill_reset();
    fill_dropping = 1;
    fill_count = 0;
  endfunction

  function automatic fill_event_t fill_beat(bit last, output int index);
    index = fill_count;
    if (fill_dropping) begin
      if (last) begin
        fill_dropping = 0;
        fill_count = 0;
      end
      return FILL_DROPPED;
    end
    if (last) begin
      fill_count = 0;
      return (index == WINDOW_BEATS - 1) ? FILL_COMPLETE : FILL_EARLY_LAST;
    end
    if (index == WINDOW_BEATS - 1) begin
      fill_count = 0;
      fill_dropping = 1;
      return FILL_MISSING_LAST;
    end
    fill_count = index + 1;
    return FILL_TAKEN;
  endfunction

  // register file
  config_t staging;
  config_t active;
  bit      commit_pending;

  function automatic void config_reset();
    staging = '0;
    active = '0;
    commit_pending = 0;
  endfunction

  function automatic bit is_staging(logic [15:0] addr);
    return addr >= ADDR_BIN && addr <= ADDR_ENABLE;
  endfunction

  function automatic void register_write(logic [15:0] addr, logic [31:0] data);
    if (addr >= ADDR_BIN && addr < ADDR_BIN + 8)
      staging.bin[addr - ADDR_BIN] = data[6:0];
    else if (addr >= ADDR_CODE && addr < ADDR_CODE + 8)
      staging.code[addr - ADDR_CODE] = data[15:0];
    else if (addr == ADDR_THRESHOLD)
      staging.threshold = data;
    else if (addr == ADDR_PEN_LIMIT)
      staging.pen_limit = data[2:0];
    else if (addr == ADDR_ENABLE)
      staging.enable = data[0];
    if (is_staging(addr))
      commit_pending = 0;
    if (addr == ADDR_COMMIT && data[0])
      commit_pending = 1;
  endfunction

  // returns 1 when the beat copied the set
  function automatic bit window_start();
    if (!commit_pending)
      return 0;
    active = staging;
    commit_pending = 0;
    return 1;
  endfunction

  function automatic logic [31:0] config_read(config_t cfg, logic [15:0] offset);
    if (offset < 8)
      return 32'(cfg.bin[offset]);
    if (offset < 16)
      return 32'(cfg.code[offset - 8]);
    if (offset == 16)
      return cfg.threshold;
    if (offset == 17)
      return 32'(cfg.pen_limit);
    if (offset == 18)
      return 32'(cfg.enable);
    return 0;
  endfunction


  function automatic bit is_cube(logic [15:0] addr);
    return addr[15:12] == 4'h1;
  endfunction

  // spectral test signals
  function automatic void clear_frame();
    /*verilator unroll_disable*/ for (int e = 0; e < CHANNELS; e++)
      for (int n = 0; n < SAMPLES; n++)
        frame_x[e][n] = 0;
  endfunction

  // adds code-spread a*cos + b*sin of the tables, scaled by 2^-shift
  function automatic void add_table_pen(int e, int bin, logic [15:0] code, int a, int b, int shift);
    longint value;
    int phase;
    /*verilator unroll_disable*/ for (int n = 0; n < SAMPLES; n++) begin
      phase = (bin * n) & 255;
      value = (longint'(a) * cos_tab(phase) + longint'(b) * sin_tab(phase)) >>> shift;
      if (code[n / 16])
        value = -value;
      frame_x[e][n] = saturate16(longint'(frame_x[e][n]) + value);
    end
  endfunction

  // adds a code-spread sampled cosine of amplitude and phase, rounded to the nearest
  function automatic void add_tone_pen(int e, int bin, logic [15:0] code, real amplitude, real phase);
    real pi;
    real value;
    longint rounded;
    pi = 3.14159265358979323846;
    /*verilator unroll_disable*/ for (int n = 0; n < SAMPLES; n++) begin
      value = amplitude * $cos(2.0 * pi * bin * n / 256.0 + phase);
      if (code[n / 16])
        value = -value;
      rounded = (value >= 0.0) ? longint'($rtoi(value + 0.5)) : -longint'($rtoi(0.5 - value));
      frame_x[e][n] = saturate16(longint'(frame_x[e][n]) + rounded);
    end
  endfunction

  // relative residual at the pen's own entry after its cancellation
  function automatic real residual(int bin, int a, int b, real amplitude, real phase);
    config_t cfg;
    int i_before;
    int q_before;
    int i_after;
    int q_after;
    longint initial_mag;
    cfg = '0;
    cfg.bin[0] = 7'(bin);
    cfg.code[0] = 16'h6A5C;
    clear_frame();
    if (amplitude == 0.0)
      add_table_pen(0, bin, cfg.code[0], a, b, 0);
    else
      add_tone_pen(0, bin, cfg.code[0], amplitude, phase);
    correlate(0, bin, cfg.code[0], i_before, q_before);
    initial_mag = magnitude(i_before, q_before);
    /*verilator unroll_disable*/ for (int e = 0; e < CHANNELS; e++) begin
      cube_i[entry_index(0, 0, e)] = 0;
      cube_q[entry_index(0, 0, e)] = 0;
    end
    cube_i[entry_index(0, 0, 0)] = i_before;
    cube_q[entry_index(0, 0, 0)] = q_before;
    cancel_pen(cfg, 0, 0);
    correlate(0, bin, cfg.code[0], i_after, q_after);
    return real'(magnitude(i_after, q_after)) / real'(initial_mag);
  endfunction

  // checks against the figures of the specification, returns the number of faults
  function automatic int self_check(bit all_bins);
    longint spec_energy[7];
    longint spec_gain[7];
    int faults;
    real worst;
    real r;
    int worst_bin;
    build_tables();
    spec_energy = '{2066570, 2068740, 2069816, 2073008, 2064288, 2069056, 2064512};
    spec_gain = '{33253, 33218, 33201, 33150, 33290, 33213, 33286};
    faults = 0;
    if (cos_tab(0) != 127 || cos_tab(64) != 0 || cos_tab(128) != -127 || sin_tab(64) != 127 || sin_tab(0) != 0) begin
      $display("MODEL table corners wrong: %0d %0d %0d %0d %0d", cos_tab(0), cos_tab(64), cos_tab(128), sin_tab(64), sin_tab(0));
      faults++;
    end
    for (int t = 0; t < 7; t++) begin
      $display("MODEL t %0d energy %0d gain %0d", t, table_energy(t), rebuild_gain(t));
      if (table_energy(t) != spec_energy[t] || rebuild_gain(t) != spec_gain[t]) begin
        $display("MODEL t %0d expected energy %0d gain %0d", t, spec_energy[t], spec_gain[t]);
        faults++;
      end
    end
    for (int bin = 1; bin < 128; bin++) begin
      if (bin_energy(bin) != table_energy(trailing_zeros(bin)) || bin_cross(bin) != 0) begin
        $display("MODEL bin %0d energy %0d cross %0d", bin, bin_energy(bin), bin_cross(bin));
        faults++;
      end
    end
    if (all_bins) begin
      worst = 0.0;
      worst_bin = 0;
      /*verilator unroll_disable*/ for (int bin = 1; bin < 128; bin++) begin
        /*verilator unroll_disable*/ for (int variant = 0; variant < 4; variant++) begin
          case (variant)
            0: r = residual(bin, 190, -61, 0.0, 0.0);
            1: r = residual(bin, -37, 195, 0.0, 0.0);
            2: r = residual(bin, 0, 0, 25000.0, 0.7);
            default: r = residual(bin, 0, 0, 24000.0, -2.1);
          endcase
          if (r > worst) begin
            worst = r;
            worst_bin = bin;
          end
        end
      end
      $display("MODEL worst cancellation residual %.3e at bin %0d", worst, worst_bin);
      if (worst >= 1.0e-4) begin
        $display("MODEL residual over 0.01%%");
        faults++;
      end
    end
    return faults;
  endfunction

endpackage
