module rebuild_miter (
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

    // Both copies take every clock edge. The mutant leaves the enable of the unit's clock gate
    // as it is, so a gate would hold back the same edges from both.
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

    // Register correspondence finds the registers that match, so the outputs are the only claim.
    always_comb begin
        outputs: assert (original == mutant);
    end

endmodule
