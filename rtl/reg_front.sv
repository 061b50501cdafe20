module reg_front (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        request,
    output logic        hold_write,
    output logic [15:0] hold_address,
    output logic [31:0] hold_data,
    input  logic        acknowledge,
    input  logic [31:0] core_data
);

    logic acknowledge_seen;
    logic idle;

    // no reset on this synchronizer, so neither reset clears an acknowledge in flight
    sync_2ff u_acknowledge_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    assign idle = !reg_ack && !request && !acknowledge_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
        end else if (idle) begin
            request <= reg_req;
        end else if (!reg_req) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
        end else if (request && acknowledge_seen) begin
            reg_ack <= 1'b1;
        end
    end

    // held stable for the core while the request is up
    always_ff @(posedge clk) begin
        if (idle && reg_req) begin
            hold_write   <= reg_we;
            hold_address <= reg_addr;
            hold_data    <= reg_wdata;
        end
        if (request && acknowledge_seen && !reg_ack) begin
            reg_rdata <= core_data;
        end
    end

endmodule
