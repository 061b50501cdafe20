module mem_2p_256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,
    input  logic        read,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data
);

    logic        write_q;
    logic        read_q;
    logic        pending_q;
    logic [7:0]  write_address_q;
    logic [31:0] data_q;
    logic [7:0]  read_address_q;
    logic [31:0] macro_data;
    logic [31:0] unused_data;

    // pin registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q   <= 1'b0;
            read_q    <= 1'b0;
            pending_q <= 1'b0;
        end else begin
            write_q   <= write;
            read_q    <= read;
            pending_q <= read_q;
        end
    end

    always_ff @(posedge clk) begin
        if (write) begin
            write_address_q <= write_address;
            data_q          <= write_data;
        end
        if (read) begin
            read_address_q <= read_address;
        end
    end

    // port A writes, port B reads
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write_q),
        .A_WEN       (write_q),
        .A_REN       (1'b0),
        .A_ADDR      (write_address_q),
        .A_DIN       (data_q),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (read_q),
        .B_WEN       (1'b0),
        .B_REN       (read_q),
        .B_ADDR      (read_address_q),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_data),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // read register, loads only after a read
    always_ff @(posedge clk) begin
        if (pending_q) begin
            read_data <= macro_data;
        end
    end

    distinct_address: assert property (@(posedge clk)
        !(write && read && write_address == read_address));

endmodule
