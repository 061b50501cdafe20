module report_tx (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             command_valid,
    input  logic             command_summary,
    input  logic [15:0]      command_frame,
    input  logic [1:0]       command_slot,
    input  logic [2:0]       command_frequency,
    input  logic [2:0]       command_code,
    input  logic [4:0]       command_electrode,
    input  logic [32:0]      command_magnitude,
    input  logic [2:0]       command_pens,
    input  logic             command_framing,
    output logic             command_ready,
    output logic             active,
    output logic             cube_read,
    output logic [1:0]       cube_bank,
    output logic [8:0]       cube_address,
    input  logic             cube_grant,
    input  logic [3:0][63:0] cube_data,
    output logic             rpt_valid,
    output logic [63:0]      rpt_data,
    output logic             rpt_first,
    output logic             rpt_last,
    input  logic             rpt_ready,
    output logic             fetching,
    output logic             summary_moved
);

    typedef struct packed {
        logic [63:0] data;
        logic        first;
        logic        last;
        logic        summary;
    } beat_t;

    logic            reset_sent;
    logic            reset_pending;
    logic [2:0]      pen_frequency;
    logic [2:0]      pen_code;
    logic [4:0]      fetch_electrode;
    logic [2:0]      tag_valid;
    logic [2:0][1:0] tag_bank;
    logic [2:0]      tag_last;
    logic [2:0]      occupancy;
    logic            push;
    beat_t           incoming;
    logic            pop;
    logic [1:0]      count;
    beat_t [1:0]     queue;
    logic            out_summary;
    logic            accept;

    assign reset_pending = !reset_sent;
    assign command_ready = !reset_pending && !fetching && tag_valid == 3'd0 && count == 2'd0 && !rpt_valid;
    assign accept        = command_valid && command_ready;
    assign active        = command_valid || reset_pending || fetching || tag_valid != 3'd0
                        || count != 2'd0 || rpt_valid;

    // a read is issued only when a place is free for its beat
    always_comb begin
        occupancy = 3'(count) + 3'(rpt_valid);
        for (int k = 0; k < 3; k++) begin
            occupancy = occupancy + 3'(tag_valid[k]);
        end
    end

    assign cube_read    = fetching && occupancy < 3'd3;
    assign cube_bank    = fetch_electrode[1:0];
    assign cube_address = {pen_frequency, pen_code, fetch_electrode[4:2]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_sent      <= 1'b0;
            fetching        <= 1'b0;
            fetch_electrode <= 5'd0;
            tag_valid       <= 3'd0;
        end else begin
            tag_valid  <= {tag_valid[1:0], cube_read && cube_grant};
            reset_sent <= 1'b1;
            if (accept && !command_summary) begin
                fetching        <= 1'b1;
                fetch_electrode <= 5'd0;
            end else if (cube_read && cube_grant) begin
                fetch_electrode <= fetch_electrode + 5'd1;
                if (fetch_electrode == 5'd31) begin
                    fetching <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            pen_frequency <= command_frequency;
            pen_code      <= command_code;
        end
        if (cube_read && cube_grant) begin
            tag_bank[0] <= fetch_electrode[1:0];
            tag_last[0] <= fetch_electrode == 5'd31;
        end
        if (tag_valid[0]) begin
            tag_bank[1] <= tag_bank[0];
            tag_last[1] <= tag_last[0];
        end
        if (tag_valid[1]) begin
            tag_bank[2] <= tag_bank[1];
            tag_last[2] <= tag_last[1];
        end
    end

    // beats in packet order
    always_comb begin
        push     = 1'b0;
        incoming = '0;
        if (reset_pending) begin
            push          = 1'b1;
            incoming.data = {16'd0, 1'b1, 1'b0, 11'd0, 3'd0, 32'd0};
            incoming.first = 1'b1;
            incoming.last  = 1'b1;
        end else if (accept && command_summary) begin
            push             = 1'b1;
            incoming.data    = {command_frame, 1'b0, command_framing, 11'd0, command_pens, 32'd0};
            incoming.first   = 1'b1;
            incoming.last    = 1'b1;
            incoming.summary = 1'b1;
        end else if (accept) begin
            push           = 1'b1;
            incoming.data  = {command_frame, command_slot, command_frequency, command_code,
                              command_electrode, 2'd0, command_magnitude};
            incoming.first = 1'b1;
        end else if (tag_valid[2]) begin
            push          = 1'b1;
            incoming.data = cube_data[tag_bank[2]];
            incoming.last = tag_last[2];
        end
    end

    // two-entry queue behind the port register
    assign pop = count != 2'd0 && (!rpt_valid || rpt_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
        end else begin
            count <= count + 2'(push) - 2'(pop);
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            queue[0] <= (count == 2'd2) ? queue[1] : incoming;
            if (push && count == 2'd2) begin
                queue[1] <= incoming;
            end
        end else if (push) begin
            queue[count[0]] <= incoming;
        end
    end

    // port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rpt_valid   <= 1'b0;
            rpt_first   <= 1'b0;
            rpt_last    <= 1'b0;
            out_summary <= 1'b0;
        end else if (!rpt_valid || rpt_ready) begin
            rpt_valid   <= count != 2'd0;
            rpt_first   <= count != 2'd0 && queue[0].first;
            rpt_last    <= count != 2'd0 && queue[0].last;
            out_summary <= count != 2'd0 && queue[0].summary;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            rpt_data <= queue[0].data;
        end
    end

    assign summary_moved = rpt_valid && rpt_ready && out_summary;

endmodule
