module despread_miter (
    input logic                 clk,
    input logic                 rst_n,
    input logic                 start,
    input logic                 sweep_done,
    input logic [7:0][15:0]     codes,
    input logic [31:0]          chip_i,
    input logic [31:0]          chip_q
);

    typedef struct packed {
        logic        active;
        logic        chip_read;
        logic [7:0]  chip_address;
        logic        cube_write;
        logic [1:0]  cube_bank;
        logic [8:0]  cube_address;
        logic [63:0] cube_data;
        logic [8:0]  sweeps_despread;
    } outputs_t;

    outputs_t original;
    outputs_t mutant;

    // both copies on the same inputs
`define SIDE(side) \
    despreader_``side u_``side ( \
        .clk, .rst_n, .start, .sweep_done, .codes, .chip_i, .chip_q, \
        .active (side.active), .chip_read (side.chip_read), .chip_address (side.chip_address), \
        .cube_write (side.cube_write), .cube_bank (side.cube_bank), \
        .cube_address (side.cube_address), .cube_data (side.cube_data), \
        .sweeps_despread (side.sweeps_despread) \
    );

    `SIDE(original)
    `SIDE(mutant)

    // outputs and every register
`define SAME(name) same_``name: assert (u_original.name == u_mutant.name);

    always_comb begin
        outputs: assert (original == mutant);
        `SAME(sweeps_written)
        `SAME(sweeps_started)
        `SAME(holdoff)
        `SAME(reading)
        `SAME(read_chip)
        `SAME(read_sweep)
        `SAME(tag_valid)
        `SAME(tag_chip)
        `SAME(tag_sweep)
        `SAME(sum_i)
        `SAME(sum_q)
        `SAME(sum_sweep)
        `SAME(writing)
        `SAME(write_code)
    end

    // Chips 1 to 15 of a read follow chip 0 of the same read one cycle apart, so each
    // carries the sweep that chip 0 loaded.
    logic [2:0][3:0] chip;
    logic [2:0][7:0] sweep;
    logic [2:0]      valid;

    assign chip  = u_original.tag_chip;
    assign sweep = u_original.tag_sweep;
    assign valid = u_original.tag_valid;

    always_comb begin
        read_follows: assert (!(u_original.reading && u_original.read_chip != 4'd0)
                              || (valid[0] && chip[0] == u_original.read_chip - 4'd1
                                  && sweep[0] == u_original.read_sweep));
        tag_0_follows: assert (!(valid[0] && chip[0] != 4'd0)
                               || (valid[1] && chip[1] == chip[0] - 4'd1 && sweep[1] == sweep[0]));
        tag_1_follows: assert (!(valid[1] && chip[1] != 4'd0)
                               || (valid[2] && chip[2] == chip[1] - 4'd1 && sweep[2] == sweep[1]));
        tag_2_loaded: assert (!(valid[2] && chip[2] != 4'd0) || u_original.sum_sweep == sweep[2]);
    end

endmodule
