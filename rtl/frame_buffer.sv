module frame_buffer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [3:0]       fill_write,
    input  logic [3:0][8:0]  fill_address,
    input  logic [3:0][63:0] fill_data,
    input  logic [3:0][7:0]  fill_mask,
    input  logic             align_read,
    input  logic [8:0]       align_address,
    input  logic             cancel_read,
    input  logic [1:0]       cancel_read_bank,
    input  logic [8:0]       cancel_read_address,
    input  logic             cancel_write,
    input  logic [1:0]       cancel_write_bank,
    input  logic [8:0]       cancel_write_address,
    input  logic [63:0]      cancel_write_data,
    output logic [3:0][63:0] read_data
);

    // the fill, the aligner and the cancellation never run together
    for (genvar b = 0; b < 4; b++) begin : bank
        logic        read;
        logic        write;
        logic        cancel_reads;
        logic        cancel_writes;
        logic [8:0]  address;
        logic [63:0] data;
        logic [7:0]  mask;

        assign cancel_reads  = cancel_read && cancel_read_bank == 2'(b);
        assign cancel_writes = cancel_write && cancel_write_bank == 2'(b);
        assign read          = align_read || cancel_reads;
        assign write         = fill_write[b] || cancel_writes;

        always_comb begin
            if (fill_write[b]) begin
                address = fill_address[b];
            end else if (align_read) begin
                address = align_address;
            end else if (cancel_writes) begin
                address = cancel_write_address;
            end else begin
                address = cancel_read_address;
            end
        end

        assign data = fill_write[b] ? fill_data[b] : cancel_write_data;
        assign mask = fill_write[b] ? fill_mask[b] : 8'hff;

        mem_1p_512x64 u_mem (
            .clk        (clk),
            .rst_n      (rst_n),
            .read       (read),
            .write      (write),
            .address    (address),
            .write_data (data),
            .byte_mask  (mask),
            .read_data  (read_data[b])
        );
    end

endmodule
