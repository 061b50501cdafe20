module sample_align #(
    parameter int LANES = 6
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   start,
    input  logic [7:0][6:0]        frequency_bins,
    input  logic [8:0]             sweeps_despread,
    output logic                   active,
    output logic                   fb_read,
    output logic [8:0]             fb_address,
    input  logic [3:0][63:0]       fb_data,
    output logic                   lane_valid,
    output logic [LANES-1:0][15:0] lane_sample,
    output logic [LANES-1:0][7:0]  lane_phase,
    output logic [LANES-1:0]       low_mask,
    output logic [LANES-1:0]       high_mask,
    output logic                   chip_complete,
    output logic                   sweep_end,
    output logic                   bank,
    output logic [2:0]             frequency,
    output logic [3:0]             chip
);

    localparam int SWEEP = (256 + LANES - 1) / LANES;

    // cycles of a sweep at whose end the window moves on by one block
    function automatic logic [63:0] crossing_pattern();
        logic [63:0] pattern;
        pattern = '0;
        for (int t = 0; t < SWEEP; t++) begin
            if ((LANES * t) % 16 + LANES >= 16 || t == SWEEP - 1) begin
                pattern[t] = 1'b1;
            end
        end
        return pattern;
    endfunction

    localparam logic [63:0] CROSSING = crossing_pattern();

    typedef enum logic [2:0] {
        IDLE,
        LEAD0,
        LEAD1,
        TAIL0,
        TAIL1,
        RUN,
        HOLD
    } state_t;

    state_t            state;
    logic [5:0]        cycle;
    logic [7:0]        position;
    logic [7:0]        sweep;
    logic [7:0]        request_sweep;
    logic [3:0]        request_block;
    logic              requests_done;
    logic              halted;
    logic              request_due;
    logic              electrode_clear;
    logic              first_block;
    logic              issue;
    logic [5:0]        lookahead;
    logic              issued_1;
    logic              issued_2;
    logic [1:0]        rotation_1;
    logic [1:0]        rotation_2;
    logic [1:0]        data_rotation;
    logic [15:0][15:0] current;
    logic [15:0][15:0] next_block;
    logic [31:0][15:0] window;
    logic              advance;
    logic              sweep_start;
    logic [2:0]        start_frequency;
    logic [6:0]        start_bin;
    logic [7:0]        phase_step;
    logic [3:0]        offset;

    assign active = state != IDLE || start;

    // block requests run two cycles ahead of the window
    assign lookahead = (cycle >= 6'(SWEEP - 2)) ? cycle - 6'(SWEEP - 2) : cycle + 6'd2;

    always_comb begin
        case (state)
            LEAD0:   request_due = 1'b1;
            LEAD1:   request_due = 1'b1;
            TAIL0:   request_due = CROSSING[0];
            TAIL1:   request_due = CROSSING[1];
            RUN:     request_due = CROSSING[lookahead];
            default: request_due = 1'b0;
        endcase
    end

    // electrode e+1 starts only once electrode e-1 is despread
    assign first_block     = request_block == 4'd0 && request_sweep[2:0] == 3'd0;
    assign electrode_clear = request_sweep[7:4] == 4'd0
                          || sweeps_despread >= {1'b0, request_sweep[7:3] - 5'd1, 3'd0};
    assign issue           = request_due && !requests_done && !halted
                          && (!first_block || electrode_clear);

    assign fb_read    = issue;
    assign fb_address = {request_sweep[7:3], request_block};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_sweep <= 8'd0;
            request_block <= 4'd0;
            requests_done <= 1'b0;
            halted        <= 1'b0;
        end else if (state == IDLE) begin
            if (start) begin
                request_sweep <= 8'd0;
                request_block <= 4'd0;
                requests_done <= 1'b0;
                halted        <= 1'b0;
            end
        end else if (state == HOLD) begin
            if (electrode_clear) begin
                halted <= 1'b0;
            end
        end else if (issue) begin
            request_block <= request_block + 4'd1;
            if (request_block == 4'd15) begin
                request_sweep <= request_sweep + 8'd1;
                if (request_sweep == 8'd255) begin
                    requests_done <= 1'b1;
                end
            end
        end else if (request_due && !requests_done && first_block && !electrode_clear) begin
            halted <= 1'b1;
        end
    end

    // electrode of the block in the read register, for the word rotation
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_1 <= 1'b0;
            issued_2 <= 1'b0;
        end else begin
            issued_1 <= issue;
            issued_2 <= issued_1;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            rotation_1 <= request_sweep[4:3];
        end
        if (issued_1) begin
            rotation_2 <= rotation_1;
        end
        if (issued_2) begin
            data_rotation <= rotation_2;
        end
    end

    // word w of electrode e sits in macro (w + e) % 4
    always_comb begin
        for (int s = 0; s < 16; s++) begin
            next_block[s] = fb_data[2'(s / 4) + data_rotation][16 * (s % 4) +: 16];
        end
        window = {next_block, current};
    end

    assign advance     = state == TAIL1 || (state == RUN && CROSSING[cycle]);
    assign sweep_start = state == TAIL1 || (state == RUN && cycle == 6'(SWEEP - 1) && sweep != 8'd255
                                            && !(halted && sweep[2:0] == 3'd7));
    assign start_frequency = state == TAIL1 ? sweep[2:0] : sweep[2:0] + 3'd1;
    assign start_bin       = frequency_bins[start_frequency];

    always_ff @(posedge clk) begin
        if (advance) begin
            current <= next_block;
        end
    end

    // sweep sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state    <= IDLE;
            cycle    <= 6'd0;
            position <= 8'd0;
            sweep    <= 8'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= LEAD0;
                        sweep <= 8'd0;
                    end
                end
                LEAD0: state <= LEAD1;
                LEAD1: state <= TAIL0;
                TAIL0: state <= TAIL1;
                TAIL1: begin
                    state    <= RUN;
                    cycle    <= 6'd0;
                    position <= 8'd0;
                end
                RUN: begin
                    if (cycle == 6'(SWEEP - 1)) begin
                        cycle    <= 6'd0;
                        position <= 8'd0;
                        if (sweep == 8'd255) begin
                            state <= IDLE;
                        end else begin
                            sweep <= sweep + 8'd1;
                            if (!sweep_start) begin
                                state <= HOLD;
                            end
                        end
                    end else begin
                        cycle    <= cycle + 6'd1;
                        position <= position + 8'(LANES);
                    end
                end
                HOLD: begin
                    if (electrode_clear) begin
                        state <= LEAD0;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // lane phases (bin * n) % 256
    always_ff @(posedge clk) begin
        if (sweep_start) begin
            phase_step <= 8'(start_bin * LANES);
            for (int i = 0; i < LANES; i++) begin
                lane_phase[i] <= 8'(start_bin * i);
            end
        end else if (state == RUN) begin
            for (int i = 0; i < LANES; i++) begin
                lane_phase[i] <= lane_phase[i] + phase_step;
            end
        end
    end

    // lane outputs
    assign offset        = position[3:0];
    assign lane_valid    = state == RUN;
    assign chip_complete = 5'(offset) + 5'(LANES) >= 5'd16;
    assign sweep_end     = cycle == 6'(SWEEP - 1);
    assign bank          = sweep[3];
    assign frequency     = sweep[2:0];
    assign chip          = position[7:4];

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            lane_sample[i] = window[5'(offset) + 5'(i)];
            low_mask[i]    = 5'(offset) + 5'(i) < 5'd16;
            high_mask[i]   = !low_mask[i] && 9'(position) + 9'(i) < 9'd256;
        end
    end

endmodule
