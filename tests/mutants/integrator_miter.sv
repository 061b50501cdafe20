module integrator_miter (
    input logic                         clk,
    input logic                         rst_n,
    input logic                         scan_en,
    input logic [31:0]                  macro_word,
    input logic                         product_valid,
    input logic signed [5:0][23:0]      product_i,
    input logic signed [5:0][23:0]      product_q,
    input logic [5:0]                   product_low,
    input logic [5:0]                   product_high,
    input logic                         product_complete,
    input logic                         product_sweep_end,
    input logic                         product_bank,
    input logic [2:0]                   product_frequency,
    input logic [3:0]                   product_chip,
    input logic                         chip_read,
    input logic [7:0]                   chip_read_address
);

    typedef struct packed {
        logic        sweep_done;
        logic [31:0] read_i;
        logic [31:0] read_q;
    } outputs_t;

    outputs_t original;
    outputs_t mutant;

    // each copy behind its own clock gate, writing its own chip buffer
`define SIDE(side) \
    logic        side``_active; \
    logic        side``_clock; \
    logic        side``_write; \
    logic [7:0]  side``_address; \
    logic [31:0] side``_i; \
    logic [31:0] side``_q; \
    clock_gate u_``side``_gate ( \
        .clk, .enable (side``_active), .scan_en, .gclk (side``_clock) \
    ); \
    chip_integrator_``side #(.LANES (6)) u_``side ( \
        .clk (side``_clock), .rst_n, .product_valid, .product_i, .product_q, .product_low, \
        .product_high, .product_complete, .product_sweep_end, .product_bank, .product_frequency, \
        .product_chip, .active (side``_active), .chip_write (side``_write), \
        .chip_address (side``_address), .chip_i (side``_i), .chip_q (side``_q), \
        .sweep_done (side.sweep_done) \
    ); \
    chip_buffer u_``side``_buffer ( \
        .clk, .rst_n, .write (side``_write), .write_address (side``_address), .write_i (side``_i), \
        .write_q (side``_q), .read (chip_read), .read_address (chip_read_address), \
        .read_i (side.read_i), .read_q (side.read_q) \
    );

    `SIDE(original)
    `SIDE(mutant)

    // The interface requires a reset to span a clk_core edge, and the synchronizer holds it
    // over two. The toggles count the resets begun and the resets that have seen an edge.
    logic reset_toggle;
    logic edge_toggle;

    always_ff @(negedge rst_n) begin
        reset_toggle <= !reset_toggle;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            edge_toggle <= reset_toggle;
        end
    end

    always_comb begin
        reset_spans_edge: assume (!rst_n || edge_toggle == reset_toggle);
    end

    // outputs, and the write pins of both macros of each buffer while they are enabled
`define PINS(name) \
    (u_original_buffer.name.write_q == u_mutant_buffer.name.write_q \
     && (!u_original_buffer.name.write_q \
         || (u_original_buffer.name.write_address_q == u_mutant_buffer.name.write_address_q \
             && u_original_buffer.name.data_q == u_mutant_buffer.name.data_q)))

    always_comb begin
        outputs: assert (original == mutant && `PINS(i_mem) && `PINS(q_mem));
    end

endmodule
