module cancel_miter (
    input logic                 clk,
    input logic                 rst_n,
    input logic                 scan_en,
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
    logic     original_clock;
    logic     mutant_clock;

    // the unit behind each copy of its clock gate
`define SIDE(side) \
    clock_gate_``side u_``side``_gate ( \
        .clk, .enable (side.active), .scan_en, .gclk (side``_clock) \
    ); \
    cancel_unit u_``side ( \
        .clk (side``_clock), .rst_n, .start, .pen, .frequency_bins, .codes, .cube_data, .fb_data, \
        .active (side.active), .done (side.done), .cube_read (side.cube_read), \
        .cube_bank (side.cube_bank), .cube_address (side.cube_address), \
        .fb_read (side.fb_read), .fb_read_bank (side.fb_read_bank), \
        .fb_read_address (side.fb_read_address), .fb_write (side.fb_write), \
        .fb_write_bank (side.fb_write_bank), .fb_write_address (side.fb_write_address), \
        .fb_write_data (side.fb_write_data) \
    );

    `SIDE(original)
    `SIDE(mutant)

    // outputs and every register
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
        `SAME(started)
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

    // The fetch tags hold a single one, and only in the wait state, so an idle unit reloads
    // every register with its own value.
    logic [2:0] fetch_tag;
    logic       waiting;

    assign fetch_tag = u_original.fetch_tag;
    assign waiting   = u_original.amplitude_state == 3'd2;

    always_comb begin
        tag_0_waits: assert (!(fetch_tag[0] && !waiting));
        tag_1_waits: assert (!(fetch_tag[1] && !waiting));
        tag_2_waits: assert (!(fetch_tag[2] && !waiting));
        tags_0_1: assert (!(fetch_tag[0] && fetch_tag[1]));
        tags_0_2: assert (!(fetch_tag[0] && fetch_tag[2]));
        tags_1_2: assert (!(fetch_tag[1] && fetch_tag[2]));
    end

endmodule
