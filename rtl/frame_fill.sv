module frame_fill (
    input  logic             clk,
    input  logic             clk_fill,
    input  logic             rst_n,
    input  logic             smp_valid,
    input  logic [63:0]      smp_data,
    input  logic             smp_last,
    output logic             smp_ready,
    input  logic             active_enable,
    input  logic             summary_moved,
    output logic             busy,
    output logic             fill_active,
    output logic             window_end,
    output logic             copy_start,
    output logic             framing_error,
    output logic [15:0]      framing_errors,
    output logic [3:0]       fb_write,
    output logic [3:0][8:0]  fb_address,
    output logic [3:0][63:0] fb_data,
    output logic [3:0][7:0]  fb_mask
);

    logic        accept;
    logic        aligned;
    logic        dropping;
    logic [10:0] beat;
    logic        final_beat;
    logic        early_last;
    logic        missing_last;
    logic        complete;
    logic        busy_next;
    logic        write_q;
    logic [10:0] beat_q;
    logic [63:0] data_q;

    assign accept       = smp_valid && smp_ready;
    assign dropping     = !aligned;
    assign final_beat   = beat == 11'd2047;
    assign early_last   = !dropping && smp_last && !final_beat;
    assign missing_last = !dropping && !smp_last && final_beat;
    assign complete     = accept && !dropping && smp_last && final_beat && active_enable;
    assign busy_next    = complete || (busy && !summary_moved);
    assign fill_active  = accept || write_q;

    // stream handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy      <= 1'b0;
            smp_ready <= 1'b0;
        end else begin
            busy      <= busy_next;
            smp_ready <= !busy_next;
        end
    end

    // beat count and framing, dropping up to the next smp_last after a reset
    always_ff @(posedge clk_fill or negedge rst_n) begin
        if (!rst_n) begin
            aligned        <= 1'b0;
            beat           <= 11'd0;
            framing_errors <= 16'd0;
        end else if (accept) begin
            if (dropping) begin
                aligned <= smp_last;
                beat    <= 11'd0;
            end else if (smp_last) begin
                beat <= 11'd0;
            end else if (final_beat) begin
                aligned <= 1'b0;
                beat    <= 11'd0;
            end else begin
                beat <= beat + 11'd1;
            end
            if (early_last || missing_last) begin
                framing_errors <= framing_errors + 16'd1;
            end
        end
    end

    always_ff @(posedge clk_fill or negedge rst_n) begin
        if (!rst_n) begin
            write_q       <= 1'b0;
            copy_start    <= 1'b0;
            window_end    <= 1'b0;
            framing_error <= 1'b0;
        end else begin
            write_q       <= accept && !dropping;
            copy_start    <= accept && !dropping && beat == 11'd0;
            window_end    <= complete;
            framing_error <= accept && (early_last || missing_last);
        end
    end

    always_ff @(posedge clk_fill) begin
        if (accept) begin
            beat_q <= beat;
            data_q <= smp_data;
        end
    end

    // transposed write, channel 4m+j of word w to macro (w+j) % 4
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            logic [1:0]  lane;
            logic [15:0] sample;
            lane          = 2'(b) - beat_q[6:5];
            sample        = data_q[16*lane +: 16];
            fb_write[b]   = write_q;
            fb_address[b] = {beat_q[2:0], lane, beat_q[10:7]};
            fb_data[b]    = {4{sample}};
            fb_mask[b]    = 8'd3 << (2 * beat_q[4:3]);
        end
    end

endmodule
