module survey_ctrl (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            window_end,
    input  logic [2:0]      pen_limit,
    input  logic [31:0]     threshold,
    input  logic [8:0]      sweeps_despread,
    input  logic            peak_done,
    input  logic            peak_found,
    input  logic [32:0]     peak_magnitude,
    input  logic [10:0]     peak_index,
    input  logic            cancel_done,
    input  logic            framing_error,
    input  logic            command_ready,
    input  logic            report_fetching,
    input  logic            summary_moved,
    output logic            start_pass,
    output logic            start_peak,
    output logic            start_cancel,
    output logic [2:0][5:0] excluded,
    output logic [2:0]      excluded_valid,
    output logic            command_valid,
    output logic            command_summary,
    output logic [15:0]     command_frame,
    output logic [1:0]      command_slot,
    output logic [2:0]      command_frequency,
    output logic [2:0]      command_code,
    output logic [4:0]      command_electrode,
    output logic [32:0]     command_magnitude,
    output logic [2:0]      command_pens,
    output logic            command_framing,
    output logic [15:0]     frame,
    output logic [2:0]      last_pens,
    output logic            cube_valid
);

    typedef enum logic [2:0] {
        IDLE,
        PASS_START,
        PASS,
        PEAK_START,
        PEAK,
        CANCEL,
        SUMMARY,
        SUMMARY_SENT
    } state_t;

    state_t      state;
    logic [2:0]  limit;
    logic [1:0]  pass;
    logic [2:0]  pens;
    logic        pen_pending;
    logic        cancel_finished;
    logic        framing_flag;
    logic [10:0] pen_index;
    logic [32:0] pen_magnitude;
    logic        reported;
    logic        more_passes;

    assign reported    = peak_found && peak_magnitude >= {1'b0, threshold};
    assign more_passes = 3'(pass) + 3'd1 < limit;

    assign start_pass   = state == PASS_START;
    assign start_peak   = state == PEAK_START;
    assign start_cancel = state == PEAK && peak_done && reported && more_passes;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            limit           <= 3'd0;
            pass            <= 2'd0;
            pens            <= 3'd0;
            cancel_finished <= 1'b0;
            excluded_valid  <= 3'd0;
            cube_valid      <= 1'b0;
            frame           <= 16'd0;
            last_pens       <= 3'd0;
        end else begin
            if (cancel_done) begin
                cancel_finished <= 1'b1;
            end
            case (state)
                IDLE: begin
                    if (window_end) begin
                        limit          <= pen_limit > 3'd4 ? 3'd4 : pen_limit;
                        pass           <= 2'd0;
                        pens           <= 3'd0;
                        excluded_valid <= 3'd0;
                        state          <= pen_limit == 3'd0 ? SUMMARY : PASS_START;
                    end
                end
                PASS_START: begin
                    cancel_finished <= 1'b0;
                    state           <= PASS;
                end
                PASS: begin
                    if (sweeps_despread == 9'd256) begin
                        cube_valid <= 1'b1;
                        state      <= PEAK_START;
                    end
                end
                PEAK_START: state <= PEAK;
                PEAK: begin
                    if (peak_done) begin
                        if (reported) begin
                            pens <= 3'(pass) + 3'd1;
                            if (pass != 2'd3) begin
                                excluded_valid[pass] <= 1'b1;
                            end
                            state <= more_passes ? CANCEL : SUMMARY;
                        end else begin
                            pens  <= 3'(pass);
                            state <= SUMMARY;
                        end
                    end
                end
                CANCEL: begin
                    if (cancel_finished && !pen_pending && !report_fetching) begin
                        pass  <= pass + 2'd1;
                        state <= PASS_START;
                    end
                end
                SUMMARY: begin
                    if (command_valid && command_ready && command_summary) begin
                        state <= SUMMARY_SENT;
                    end
                end
                SUMMARY_SENT: begin
                    if (summary_moved) begin
                        frame     <= frame + 16'd1;
                        last_pens <= pens;
                        state     <= IDLE;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == PEAK && peak_done && reported && pass != 2'd3) begin
            excluded[pass] <= peak_index[10:5];
        end
    end

    // pen report waits until the report output is free
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pen_pending <= 1'b0;
        end else if (state == PEAK && peak_done && reported) begin
            pen_pending <= 1'b1;
        end else if (command_ready) begin
            pen_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (state == PEAK && peak_done && reported) begin
            pen_index     <= peak_index;
            pen_magnitude <= peak_magnitude;
        end
    end

    // framing errors since the last window summary
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framing_flag <= 1'b0;
        end else if (framing_error) begin
            framing_flag <= 1'b1;
        end else if (summary_moved) begin
            framing_flag <= 1'b0;
        end
    end

    assign command_valid     = pen_pending || (state == SUMMARY && !pen_pending);
    assign command_summary   = !pen_pending;
    assign command_frame     = frame;
    assign command_slot      = pass;
    assign command_frequency = pen_index[10:8];
    assign command_code      = pen_index[7:5];
    assign command_electrode = pen_index[4:0];
    assign command_magnitude = pen_magnitude;
    assign command_pens      = pens;
    assign command_framing   = framing_flag;

endmodule
