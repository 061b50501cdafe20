module start_miter (
    input logic                 clk,
    input logic                 rst_n,
    input logic                 start,
    input logic [5:0]           pen,
    input logic [7:0][6:0]      frequency_bins,
    input logic [7:0][15:0]     codes,
    input logic [3:0][63:0]     cube_data,
    input logic [3:0][63:0]     fb_data
);

    typedef struct packed {
        logic        active;
        logic        done;
        logic        cube_read;
        logic [1:0]  cube_bank;
        logic [8:0]  cube_address;
        logic        fb_read;
        logic [1:0]  fb_read_bank;
        logic [8:0]  fb_read_address;
        logic        fb_write;
        logic [1:0]  fb_write_bank;
        logic [8:0]  fb_write_address;
        logic [63:0] fb_write_data;
    } outputs_t;

    outputs_t original;
    outputs_t mutant;

    // Both copies take every clock edge. The outputs include the enable of the unit's clock
    // gate, so gated copies would take the same edges.
`define SIDE(side) \
    cancel_unit_``side u_``side ( \
        .clk, .rst_n, .start, .pen, .frequency_bins, .codes, .cube_data, .fb_data, \
        .active (side.active), .done (side.done), .cube_read (side.cube_read), \
        .cube_bank (side.cube_bank), .cube_address (side.cube_address), \
        .fb_read (side.fb_read), .fb_read_bank (side.fb_read_bank), \
        .fb_read_address (side.fb_read_address), .fb_write (side.fb_write), \
        .fb_write_bank (side.fb_write_bank), .fb_write_address (side.fb_write_address), \
        .fb_write_data (side.fb_write_data) \
    );

    `SIDE(original)
    `SIDE(mutant)

    // outputs and every register but the start flag
`define SAME(name) same_``name: assert (u_original.name == u_mutant.name);

    always_comb begin
        outputs: assert (original == mutant);
        `SAME(pen_frequency)
        `SAME(pen_code)
        `SAME(bin)
        `SAME(code)
        `SAME(gain)
        `SAME(amplitude_state)
        `SAME(fetch_electrode)
        `SAME(fetch_tag)
        `SAME(multiply_count)
        `SAME(gain_shift)
        `SAME(multiplicand_i)
        `SAME(multiplicand_q)
        `SAME(scaled_i)
        `SAME(scaled_q)
        `SAME(amplitude_i)
        `SAME(amplitude_q)
        `SAME(reading)
        `SAME(read_word)
        `SAME(stage_valid)
        `SAME(stage_word)
        `SAME(done)
        `SAME(phase)
        `SAME(cosine_value)
        `SAME(sine_value)
        `SAME(high_i)
        `SAME(low_i)
        `SAME(high_q)
        `SAME(low_q)
        `SAME(high_sum)
        `SAME(low_sum)
        `SAME(rebuilt)
        `SAME(sample_word)
        `SAME(fb_write_data)
    end

    // The mutant starts a read whenever the amplitudes are ready and no read runs. The
    // original does so only before its first read after a start, and after that read the
    // amplitude fetch is idle. Each of the 32 takes of a read, one cycle after words 0, 64
    // and so on, finds the fetch ready and moves it on by one electrode, so the take after
    // word 1984 leaves it idle. A read that starts in the cycle of a take left over from the
    // read before misses its take of word 0, but then starts at electrode 1 or later.
    logic [2:0]  state;
    logic [4:0]  electrode;
    logic [2:0]  tag;
    logic [3:0]  count;
    logic        run;
    logic [10:0] word;
    logic [10:0] age;
    logic [5:0]  phase;
    logic [5:0]  floor;
    logic        on_time;
    logic        early;

    assign state     = u_original.amplitude_state;
    assign electrode = u_original.fetch_electrode;
    assign tag       = u_original.fetch_tag;
    assign count     = u_original.multiply_count;
    assign run       = u_original.reading && u_original.started;
    assign word      = u_original.read_word;
    assign age       = word - 11'd2;
    assign phase     = age[5:0];
    assign floor     = word >= 11'd2 ? 6'(age[10:6]) + 6'd1 : 6'd0;

    // fetch steps 0 to 19 after a take, then ready
`define STEP(at) \
    ((at) == 6'd0 ? state == 3'd1 && tag == 3'd0 \
     : (at) <= 6'd3 ? state == 3'd2 && tag == 3'(1 << ((at) - 6'd1)) \
     : (at) <= 6'd19 ? state == 3'd3 && tag == 3'd0 && count == 4'((at) - 6'd4) \
     : state == 3'd4 && tag == 3'd0)

    assign on_time = word <= 11'd1 ? state == 3'd4 && tag == 3'd0 : `STEP(phase);
    assign early   = word <= 11'd21 && `STEP(6'(word)) && electrode != 5'd0;

    always_comb begin
        known_state: assert (state <= 3'd4);
        tags: assert (tag == 3'd0 || (state == 3'd2 && (tag == 3'd1 || tag == 3'd2 || tag == 3'd4)));
        waits: assert (state != 3'd2 || tag != 3'd0);
        word_idle: assert (u_original.reading || word == 11'd0);
        fetch_idle: assert (u_original.reading || !u_original.started || state == 3'd0);
        first_stage: assert (!run || (word == 11'd0 ? !u_original.stage_valid[0]
                                      : u_original.stage_valid[0]
                                        && u_original.stage_word[0] == word - 11'd1));
        fetch_step: assert (!run || state == 3'd0 || on_time || early);
        fetch_electrode: assert (!run || state == 3'd0 || 6'(electrode) >= floor);
    end

endmodule
