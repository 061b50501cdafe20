`timescale 1ns/1ps

package grillet_scene;
  import grillet_model::*;

  int scene_x[CHANNELS][SAMPLES];

  // xorshift, so that every simulator draws the same scenes
  int unsigned rng_state = 32'h1234_5678;

  function automatic void seed_rng(int unsigned seed);
    rng_state = seed ^ 32'h9E37_79B9;
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic logic [15:0] walsh(int row);
    logic [15:0] code;
    /*verilator unroll_disable*/ for (int k = 0; k < 16; k++)
      code[k] = ^(4'(row) & 4'(k));
    return code;
  endfunction

  function automatic void scene_clear();
    /*verilator unroll_disable*/ for (int e = 0; e < CHANNELS; e++)
      for (int n = 0; n < SAMPLES; n++)
        scene_x[e][n] = 0;
  endfunction

  function automatic int clip16(real value);
    int rounded;
    rounded = (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
    if (rounded > 32767)
      return 32767;
    if (rounded < -32768)
      return -32768;
    return rounded;
  endfunction

  function automatic void add_tone(int e, int bin, logic [15:0] code, real amplitude, real phase);
    real pi;
    real value;
    pi = 3.14159265358979323846;
    /*verilator unroll_disable*/ for (int n = 0; n < SAMPLES; n++) begin
      value = amplitude * $cos(2.0 * pi * bin * n / 256.0 + phase);
      if (code[n / 16])
        value = -value;
      scene_x[e][n] = clip16(real'(scene_x[e][n]) + value);
    end
  endfunction

  // a pen couples into the electrodes around its centre with falling weight
  function automatic void add_pen(int centre, int bin, logic [15:0] code, real amplitude, real phase);
    real weight[5];
    int e;
    weight = '{1.0, 0.72, 0.38, 0.14, 0.04};
    /*verilator unroll_disable*/ for (int d = -4; d <= 4; d++) begin
      e = centre + d;
      if (e < 0 || e >= CHANNELS)
        continue;
      add_tone(e, bin, code, amplitude * weight[d < 0 ? -d : d], phase + 0.05 * d);
    end
  endfunction

  // code-spread constant level, which a bin of 0 picks up
  function automatic void add_coded_level(int e, logic [15:0] code, int level);
    /*verilator unroll_disable*/ for (int n = 0; n < SAMPLES; n++)
      scene_x[e][n] = clip16(real'(scene_x[e][n]) + (code[n / 16] ? -level : level));
  endfunction

  function automatic void add_noise(int level);
    /*verilator unroll_disable*/ for (int e = 0; e < CHANNELS; e++)
      for (int n = 0; n < SAMPLES; n++)
        scene_x[e][n] = clip16(real'(scene_x[e][n] + rand_range(-level, level)));
  endfunction

  function automatic void copy_electrode(int target, int source);
    /*verilator unroll_disable*/ for (int n = 0; n < SAMPLES; n++)
      scene_x[target][n] = scene_x[source][n];
  endfunction

  function automatic logic [63:0] scene_beat(int k);
    logic [63:0] data;
    int n;
    int base;
    n = (k % WINDOW_BEATS) / 8;
    base = 4 * (k % 8);
    /*verilator unroll_disable*/ for (int j = 0; j < 4; j++)
      data[16 * j +: 16] = 16'(scene_x[base + j][n]);
    return data;
  endfunction

  int scene_saved[CHANNELS][SAMPLES];

  function automatic void save_scene();
    scene_saved = scene_x;
  endfunction

  function automatic void restore_scene();
    scene_x = scene_saved;
  endfunction

  function automatic void scene_to_model();
    /*verilator unroll_disable*/ for (int e = 0; e < CHANNELS; e++)
      for (int n = 0; n < SAMPLES; n++)
        frame_x[e][n] = scene_x[e][n];
  endfunction

endpackage
