module cancel_unit (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,
    input  logic [5:0]       pen,
    input  logic [7:0][6:0]  frequency_bins,
    input  logic [7:0][15:0] codes,
    output logic             active,
    output logic             done,
    output logic             cube_read,
    output logic [1:0]       cube_bank,
    output logic [8:0]       cube_address,
    input  logic [3:0][63:0] cube_data,
    output logic             fb_read,
    output logic [1:0]       fb_read_bank,
    output logic [8:0]       fb_read_address,
    output logic             fb_write,
    output logic [1:0]       fb_write_bank,
    output logic [8:0]       fb_write_address,
    output logic [63:0]      fb_write_data,
    input  logic [3:0][63:0] fb_data
);

    import grillet_pkg::*;

    typedef enum logic [2:0] {
        AMPLITUDE_IDLE,
        AMPLITUDE_FETCH,
        AMPLITUDE_WAIT,
        AMPLITUDE_MULTIPLY,
        AMPLITUDE_READY
    } amplitude_state_t;

    amplitude_state_t        amplitude_state;
    logic [2:0]              pen_frequency;
    logic [2:0]              pen_code;
    logic [6:0]              bin;
    logic [15:0]             code;
    logic [15:0]             gain;
    logic [4:0]              fetch_electrode;
    logic [2:0]              fetch_tag;
    logic [3:0]              multiply_count;
    logic [15:0]             gain_shift;
    logic signed [47:0]      multiplicand_i;
    logic signed [47:0]      multiplicand_q;
    logic signed [47:0]      scaled_i;
    logic signed [47:0]      scaled_q;
    logic signed [31:0]      amplitude_i;
    logic signed [31:0]      amplitude_q;
    logic                    take_amplitude;
    logic                    reading;
    logic                    started;
    logic [10:0]             read_word;
    logic [5:0]              stage_valid;
    logic [5:0][10:0]        stage_word;
    logic [3:0][7:0]         phase;
    logic signed [3:0][7:0]  cosine_value;
    logic signed [3:0][7:0]  sine_value;
    logic signed [3:0][23:0] high_i;
    logic signed [3:0][24:0] low_i;
    logic signed [3:0][23:0] high_q;
    logic signed [3:0][24:0] low_q;
    logic signed [3:0][24:0] high_sum;
    logic signed [3:0][25:0] low_sum;
    logic signed [3:0][21:0] rebuilt;
    logic [63:0]             result;
    logic [63:0]             sample_word;

    assign active = start || amplitude_state != AMPLITUDE_IDLE || reading || stage_valid != 6'd0 || done;

    always_ff @(posedge clk) begin
        if (start) begin
            pen_frequency <= pen[5:3];
            pen_code      <= pen[2:0];
            bin           <= frequency_bins[pen[5:3]];
            code          <= codes[pen[2:0]];
            gain          <= rebuild_gain(frequency_bins[pen[5:3]][5:0]);
        end
    end

    // amplitudes A = (I * G + 2^15) >> 16, one electrode ahead of the words
    assign take_amplitude = stage_valid[0] && stage_word[0][5:0] == 6'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            amplitude_state <= AMPLITUDE_IDLE;
            fetch_electrode <= 5'd0;
            fetch_tag       <= 3'd0;
            multiply_count  <= 4'd0;
        end else begin
            fetch_tag <= {fetch_tag[1:0], amplitude_state == AMPLITUDE_FETCH};
            case (amplitude_state)
                AMPLITUDE_IDLE: begin
                    if (start) begin
                        amplitude_state <= AMPLITUDE_FETCH;
                        fetch_electrode <= 5'd0;
                    end
                end
                AMPLITUDE_FETCH: amplitude_state <= AMPLITUDE_WAIT;
                AMPLITUDE_WAIT: begin
                    if (fetch_tag[2]) begin
                        amplitude_state <= AMPLITUDE_MULTIPLY;
                        multiply_count  <= 4'd0;
                    end
                end
                AMPLITUDE_MULTIPLY: begin
                    multiply_count <= multiply_count + 4'd1;
                    if (multiply_count == 4'd15) begin
                        amplitude_state <= AMPLITUDE_READY;
                    end
                end
                AMPLITUDE_READY: begin
                    if (take_amplitude) begin
                        if (fetch_electrode == 5'd31) begin
                            amplitude_state <= AMPLITUDE_IDLE;
                        end else begin
                            amplitude_state <= AMPLITUDE_FETCH;
                            fetch_electrode <= fetch_electrode + 5'd1;
                        end
                    end
                end
                default: amplitude_state <= AMPLITUDE_IDLE;
            endcase
        end
    end

    assign cube_read    = amplitude_state == AMPLITUDE_FETCH;
    assign cube_bank    = fetch_electrode[1:0];
    assign cube_address = {pen_frequency, pen_code, fetch_electrode[4:2]};

    // shift and add, one gain bit per cycle
    always_ff @(posedge clk) begin
        if (amplitude_state == AMPLITUDE_WAIT && fetch_tag[2]) begin
            multiplicand_i <= 48'(signed'(cube_data[fetch_electrode[1:0]][63:32]));
            multiplicand_q <= 48'(signed'(cube_data[fetch_electrode[1:0]][31:0]));
            scaled_i       <= 48'sd32768;
            scaled_q       <= 48'sd32768;
            gain_shift     <= gain;
        end else if (amplitude_state == AMPLITUDE_MULTIPLY) begin
            if (gain_shift[0]) begin
                scaled_i <= scaled_i + multiplicand_i;
                scaled_q <= scaled_q + multiplicand_q;
            end
            multiplicand_i <= multiplicand_i <<< 1;
            multiplicand_q <= multiplicand_q <<< 1;
            gain_shift     <= gain_shift >> 1;
        end
    end

    always_ff @(posedge clk) begin
        if (take_amplitude) begin
            amplitude_i <= scaled_i[47:16];
            amplitude_q <= scaled_q[47:16];
        end
    end

    // read word k while writing word k - 6, two macros apart
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading   <= 1'b0;
            started   <= 1'b0;
            read_word <= 11'd0;
        end else if (start) begin
            reading   <= 1'b0;
            started   <= 1'b0;
            read_word <= 11'd0;
        end else if (reading) begin
            read_word <= read_word + 11'd1;
            if (read_word == 11'd2047) begin
                reading <= 1'b0;
            end
        end else if (!started && amplitude_state == AMPLITUDE_READY) begin
            reading <= 1'b1;
            started <= 1'b1;
        end
    end

    assign fb_read         = reading;
    assign fb_read_bank    = read_word[1:0] + read_word[7:6];
    assign fb_read_address = {read_word[10:6], read_word[5:2]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 6'd0;
            done        <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[4:0], reading};
            done        <= stage_valid[5] && stage_word[5] == 11'd2047;
        end
    end

    always_ff @(posedge clk) begin
        if (reading) begin
            stage_word[0] <= read_word;
        end
        for (int s = 1; s < 6; s++) begin
            if (stage_valid[s-1]) begin
                stage_word[s] <= stage_word[s-1];
            end
        end
    end

    // sample phases of the word
    always_ff @(posedge clk) begin
        if (reading) begin
            for (int j = 0; j < 4; j++) begin
                if (read_word[5:0] == 6'd0) begin
                    phase[j] <= 8'(bin * j);
                end else begin
                    phase[j] <= phase[j] + {bin[5:0], 2'b00};
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid[0]) begin
            for (int j = 0; j < 4; j++) begin
                cosine_value[j] <= cosine(phase[j]);
                sine_value[j]   <= sine(phase[j]);
            end
        end
    end

    // products split at bit 16 of the amplitude
    always_ff @(posedge clk) begin
        if (stage_valid[1]) begin
            for (int j = 0; j < 4; j++) begin
                high_i[j] <= signed'(amplitude_i[31:16]) * signed'(cosine_value[j]);
                low_i[j]  <= signed'({1'b0, amplitude_i[15:0]}) * signed'(cosine_value[j]);
                high_q[j] <= signed'(amplitude_q[31:16]) * signed'(sine_value[j]);
                low_q[j]  <= signed'({1'b0, amplitude_q[15:0]}) * signed'(sine_value[j]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid[2]) begin
            for (int j = 0; j < 4; j++) begin
                high_sum[j] <= 25'(signed'(high_i[j])) + 25'(signed'(high_q[j]));
                low_sum[j]  <= 26'(signed'(low_i[j])) + 26'(signed'(low_q[j]));
            end
        end
    end

    // y = (A_I cos + A_Q sin + 2^19) >> 20
    always_ff @(posedge clk) begin
        if (stage_valid[3]) begin
            for (int j = 0; j < 4; j++) begin
                rebuilt[j] <= 22'(((42'(signed'(high_sum[j])) <<< 16) + 42'(signed'(low_sum[j])) + 42'sd524288) >>> 20);
            end
        end
    end

    // The read register of a bank holds a word until that bank's next read four cycles
    // later, so the word is selected one stage early to keep the bank mux, whose inputs sit
    // in both frame buffer channels, out of the subtract stage.
    always_ff @(posedge clk) begin
        if (stage_valid[3]) begin
            sample_word <= fb_data[stage_word[3][1:0] + stage_word[3][7:6]];
        end
    end

    // subtract the coded pen and saturate
    always_comb begin
        logic        negate;
        negate = code[stage_word[4][5:2]];
        for (int j = 0; j < 4; j++) begin
            logic signed [15:0] sample;
            logic signed [22:0] difference;
            sample     = signed'(sample_word[16*j +: 16]);
            difference = negate ? 23'(sample) + 23'(signed'(rebuilt[j])) : 23'(sample) - 23'(signed'(rebuilt[j]));
            if (difference > 23'sd32767) begin
                result[16*j +: 16] = 16'h7fff;
            end else if (difference < -23'sd32768) begin
                result[16*j +: 16] = 16'h8000;
            end else begin
                result[16*j +: 16] = difference[15:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid[4]) begin
            fb_write_data <= result;
        end
    end

    assign fb_write         = stage_valid[5];
    assign fb_write_bank    = stage_word[5][1:0] + stage_word[5][7:6];
    assign fb_write_address = {stage_word[5][10:6], stage_word[5][5:2]};

endmodule
