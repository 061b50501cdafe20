module despreader (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,
    input  logic             sweep_done,
    input  logic [7:0][15:0] codes,
    output logic             active,
    output logic             chip_read,
    output logic [7:0]       chip_address,
    input  logic [31:0]      chip_i,
    input  logic [31:0]      chip_q,
    output logic             cube_write,
    output logic [1:0]       cube_bank,
    output logic [8:0]       cube_address,
    output logic [63:0]      cube_data,
    output logic [8:0]       sweeps_despread
);

    logic [8:0]             sweeps_written;
    logic [8:0]             sweeps_started;
    logic [4:0]             holdoff;
    logic                   launch;
    logic                   reading;
    logic [3:0]             read_chip;
    logic [7:0]             read_sweep;
    logic [2:0]             tag_valid;
    logic [2:0][3:0]        tag_chip;
    logic [2:0][7:0]        tag_sweep;
    logic [7:0][31:0]       sum_i;
    logic [7:0][31:0]       sum_q;
    logic [7:0]             sum_sweep;
    logic                   writing;
    logic [2:0]             write_code;

    assign active = start || sweep_done || reading || tag_valid != 3'd0 || writing
                 || holdoff != 5'd0 || sweeps_written != sweeps_started;

    // a sweep starts at most every 24 cycles, for 16 reads and 8 cube writes
    assign launch = !reading && holdoff == 5'd0 && sweeps_written != sweeps_started;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweeps_written <= 9'd0;
            sweeps_started <= 9'd0;
            holdoff        <= 5'd0;
            reading        <= 1'b0;
            read_chip      <= 4'd0;
            read_sweep     <= 8'd0;
        end else if (start) begin
            sweeps_written <= 9'd0;
            sweeps_started <= 9'd0;
            holdoff        <= 5'd0;
            reading        <= 1'b0;
            read_chip      <= 4'd0;
            read_sweep     <= 8'd0;
        end else begin
            if (sweep_done) begin
                sweeps_written <= sweeps_written + 9'd1;
            end
            if (launch) begin
                sweeps_started <= sweeps_started + 9'd1;
                holdoff        <= 5'd23;
                reading        <= 1'b1;
                read_chip      <= 4'd0;
                read_sweep     <= sweeps_started[7:0];
            end else begin
                if (holdoff != 5'd0) begin
                    holdoff <= holdoff - 5'd1;
                end
                if (reading) begin
                    read_chip <= read_chip + 4'd1;
                    if (read_chip == 4'd15) begin
                        reading <= 1'b0;
                    end
                end
            end
        end
    end

    // sweep s is electrode s / 8, frequency s % 8, in bank (s / 8) % 2
    assign chip_read    = reading;
    assign chip_address = {read_sweep[3], read_sweep[2:0], read_chip};

    // chip data is usable three cycles after the request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 3'd0;
        end else begin
            tag_valid <= {tag_valid[1:0], reading};
        end
    end

    always_ff @(posedge clk) begin
        if (reading) begin
            tag_chip[0]  <= read_chip;
            tag_sweep[0] <= read_sweep;
        end
        if (tag_valid[0]) begin
            tag_chip[1]  <= tag_chip[0];
            tag_sweep[1] <= tag_sweep[0];
        end
        if (tag_valid[1]) begin
            tag_chip[2]  <= tag_chip[1];
            tag_sweep[2] <= tag_sweep[1];
        end
    end

    // eight code correlations at once
    always_ff @(posedge clk) begin
        if (tag_valid[2]) begin
            for (int c = 0; c < 8; c++) begin
                logic [31:0] base_i;
                logic [31:0] base_q;
                base_i = tag_chip[2] == 4'd0 ? 32'd0 : sum_i[c];
                base_q = tag_chip[2] == 4'd0 ? 32'd0 : sum_q[c];
                if (codes[c][tag_chip[2]]) begin
                    sum_i[c] <= base_i - chip_i;
                    sum_q[c] <= base_q - chip_q;
                end else begin
                    sum_i[c] <= base_i + chip_i;
                    sum_q[c] <= base_q + chip_q;
                end
            end
            if (tag_chip[2] == 4'd0) begin
                sum_sweep <= tag_sweep[2];
            end
        end
    end

    // results to cube macro e % 4 at ((f * 8 + c) * 8 + e / 4)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writing         <= 1'b0;
            write_code      <= 3'd0;
            sweeps_despread <= 9'd0;
        end else if (start) begin
            writing         <= 1'b0;
            write_code      <= 3'd0;
            sweeps_despread <= 9'd0;
        end else if (tag_valid[2] && tag_chip[2] == 4'd15) begin
            writing    <= 1'b1;
            write_code <= 3'd0;
        end else if (writing) begin
            write_code <= write_code + 3'd1;
            if (write_code == 3'd7) begin
                writing         <= 1'b0;
                sweeps_despread <= sweeps_despread + 9'd1;
            end
        end
    end

    assign cube_write   = writing;
    assign cube_bank    = sum_sweep[4:3];
    assign cube_address = {sum_sweep[2:0], write_code, sum_sweep[7:5]};
    assign cube_data    = {sum_i[write_code], sum_q[write_code]};

endmodule
