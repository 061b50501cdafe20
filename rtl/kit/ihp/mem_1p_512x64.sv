module mem_1p_512x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        read,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    input  logic [7:0]  byte_mask,
    output logic [63:0] read_data
);

    logic        enable_q;
    logic        write_q;
    logic        read_q;
    logic        pending_q;
    logic [8:0]  address_q;
    logic [63:0] data_q;
    logic [7:0]  mask_q;
    logic [63:0] bit_mask;
    logic [63:0] macro_data;

    // pin registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q  <= 1'b0;
            write_q   <= 1'b0;
            read_q    <= 1'b0;
            pending_q <= 1'b0;
        end else begin
            enable_q  <= read | write;
            write_q   <= write;
            read_q    <= read;
            pending_q <= read_q;
        end
    end

    always_ff @(posedge clk) begin
        if (read || write) begin
            address_q <= address;
        end
        if (write) begin
            data_q <= write_data;
            mask_q <= byte_mask;
        end
    end

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            bit_mask[i] = mask_q[i / 8];
        end
    end

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable_q),
        .A_WEN       (write_q),
        .A_REN       (read_q),
        .A_ADDR      (address_q),
        .A_DIN       (data_q),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // read register, loads only after a read
    always_ff @(posedge clk) begin
        if (pending_q) begin
            read_data <= macro_data;
        end
    end

    single_access: assert property (@(posedge clk) !(read && write));

endmodule
