module chip_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_i,
    input  logic [31:0] write_q,
    input  logic        read,
    input  logic [7:0]  read_address,
    output logic [31:0] read_i,
    output logic [31:0] read_q
);

    mem_2p_256x32 i_mem (
        .clk           (clk),
        .rst_n         (rst_n),
        .write         (write),
        .write_address (write_address),
        .write_data    (write_i),
        .read          (read),
        .read_address  (read_address),
        .read_data     (read_i)
    );

    mem_2p_256x32 q_mem (
        .clk           (clk),
        .rst_n         (rst_n),
        .write         (write),
        .write_address (write_address),
        .write_data    (write_q),
        .read          (read),
        .read_address  (read_address),
        .read_data     (read_q)
    );

endmodule
