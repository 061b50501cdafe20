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

    logic        select_n_q;
    logic        write_n_q;
    logic        pending_q;
    logic [8:0]  address_q;
    logic [63:0] data_q;
    logic [7:0]  mask_q;
    logic [31:0] low_data;
    logic [31:0] high_data;
    logic [31:0] unused_low;
    logic [31:0] unused_high;

    // pin registers, active low as the macro wants them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_n_q <= 1'b1;
            write_n_q  <= 1'b1;
            pending_q  <= 1'b0;
        end else begin
            select_n_q <= !(read || write);
            write_n_q  <= !write;
            pending_q  <= !select_n_q && write_n_q;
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

    // port 0 serves both directions, port 1 is idle
    sky130_sram_2kbyte_1rw1r_32x512_8 u_low (
        .clk0   (clk),
        .csb0   (select_n_q),
        .web0   (write_n_q),
        .wmask0 (mask_q[3:0]),
        .addr0  (address_q),
        .din0   (data_q[31:0]),
        .dout0  (low_data),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  (unused_low)
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_high (
        .clk0   (clk),
        .csb0   (select_n_q),
        .web0   (write_n_q),
        .wmask0 (mask_q[7:4]),
        .addr0  (address_q),
        .din0   (data_q[63:32]),
        .dout0  (high_data),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  (unused_high)
    );

    // read register, loads only after a read
    always_ff @(posedge clk) begin
        if (pending_q) begin
            read_data <= {high_data, low_data};
        end
    end

    single_access: assert property (@(posedge clk) !(read && write));

endmodule
