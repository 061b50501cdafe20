module cube (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             despread_write,
    input  logic [1:0]       despread_bank,
    input  logic [8:0]       despread_address,
    input  logic [63:0]      despread_data,
    input  logic             peak_read,
    input  logic [8:0]       peak_address,
    input  logic             cancel_read,
    input  logic [1:0]       cancel_bank,
    input  logic [8:0]       cancel_address,
    input  logic             report_read,
    input  logic [1:0]       report_bank,
    input  logic [8:0]       report_address,
    output logic             report_grant,
    input  logic             host_read,
    input  logic [1:0]       host_bank,
    input  logic [8:0]       host_address,
    output logic             host_grant,
    output logic [3:0][63:0] read_data
);

    logic [3:0] engine_busy;

    // the engine owns a macro whenever it uses it, then the report, then the host
    assign report_grant = report_read && !engine_busy[report_bank];
    assign host_grant   = host_read && !engine_busy[host_bank]
                       && !(report_grant && report_bank == host_bank);

    for (genvar b = 0; b < 4; b++) begin : bank
        logic       despread_here;
        logic       cancel_here;
        logic       report_here;
        logic       host_here;
        logic       read;
        logic [8:0] address;

        assign despread_here  = despread_write && despread_bank == 2'(b);
        assign cancel_here    = cancel_read && cancel_bank == 2'(b);
        assign report_here    = report_grant && report_bank == 2'(b);
        assign host_here      = host_grant && host_bank == 2'(b);
        assign engine_busy[b] = despread_here || peak_read || cancel_here;
        assign read           = peak_read || cancel_here || report_here || host_here;

        always_comb begin
            if (despread_here) begin
                address = despread_address;
            end else if (peak_read) begin
                address = peak_address;
            end else if (cancel_here) begin
                address = cancel_address;
            end else if (report_here) begin
                address = report_address;
            end else begin
                address = host_address;
            end
        end

        mem_1p_512x64 u_mem (
            .clk        (clk),
            .rst_n      (rst_n),
            .read       (read),
            .write      (despread_here),
            .address    (address),
            .write_data (despread_data),
            .byte_mask  (8'hff),
            .read_data  (read_data[b])
        );
    end

endmodule
