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

    logic        write_select_n_q;
    logic        read_select_n_q;
    logic        pending_q;
    logic [7:0]  write_address_q;
    logic [31:0] data_q;
    logic [7:0]  read_address_q;
    logic [31:0] macro_data;
    logic [31:0] unused_data;

    // pin registers, active low as the macro wants them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select_n_q <= 1'b1;
            read_select_n_q  <= 1'b1;
            pending_q        <= 1'b0;
        end else begin
            write_select_n_q <= !write;
            read_select_n_q  <= !read;
            pending_q        <= !read_select_n_q;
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

    // port 0 writes, port 1 reads
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (write_select_n_q),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (write_address_q),
        .din0   (data_q),
        .dout0  (unused_data),
        .clk1   (clk),
        .csb1   (read_select_n_q),
        .addr1  (read_address_q),
        .dout1  (macro_data)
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
