module chip_integrator #(
    parameter int LANES = 6
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          product_valid,
    input  logic signed [LANES-1:0][23:0] product_i,
    input  logic signed [LANES-1:0][23:0] product_q,
    input  logic [LANES-1:0]              product_low,
    input  logic [LANES-1:0]              product_high,
    input  logic                          product_complete,
    input  logic                          product_sweep_end,
    input  logic                          product_bank,
    input  logic [2:0]                    product_frequency,
    input  logic [3:0]                    product_chip,
    output logic                          active,
    output logic                          chip_write,
    output logic [7:0]                    chip_address,
    output logic [31:0]                   chip_i,
    output logic [31:0]                   chip_q,
    output logic                          sweep_done
);

    localparam int GROUPS = (LANES + 3) / 4;

    logic                            group_valid;
    logic signed [GROUPS-1:0][25:0]  group_low_i;
    logic signed [GROUPS-1:0][25:0]  group_high_i;
    logic signed [GROUPS-1:0][25:0]  group_low_q;
    logic signed [GROUPS-1:0][25:0]  group_high_q;
    logic                            group_complete;
    logic                            group_sweep_end;
    logic                            group_bank;
    logic [2:0]                      group_frequency;
    logic [3:0]                      group_chip;
    logic                            total_valid;
    logic signed [27:0]              total_low_i;
    logic signed [27:0]              total_high_i;
    logic signed [27:0]              total_low_q;
    logic signed [27:0]              total_high_q;
    logic                            total_complete;
    logic                            total_sweep_end;
    logic                            total_bank;
    logic [2:0]                      total_frequency;
    logic [3:0]                      total_chip;
    logic signed [27:0]              accumulator_i;
    logic signed [27:0]              accumulator_q;
    logic signed [27:0]              sum_i;
    logic signed [27:0]              sum_q;

    assign active = product_valid || group_valid || total_valid || sweep_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
            total_valid <= 1'b0;
            sweep_done  <= 1'b0;
        end else begin
            group_valid <= product_valid;
            total_valid <= group_valid;
            sweep_done  <= total_valid && total_complete && total_sweep_end;
        end
    end

    // lanes of this chip and of the next one, summed in groups of four
    logic signed [4*GROUPS-1:0][25:0] masked_low_i;
    logic signed [4*GROUPS-1:0][25:0] masked_high_i;
    logic signed [4*GROUPS-1:0][25:0] masked_low_q;
    logic signed [4*GROUPS-1:0][25:0] masked_high_q;

    for (genvar i = 0; i < 4 * GROUPS; i++) begin : mask
        if (i < LANES) begin : used
            assign masked_low_i[i]  = product_low[i] ? 26'(signed'(product_i[i])) : 26'd0;
            assign masked_high_i[i] = product_high[i] ? 26'(signed'(product_i[i])) : 26'd0;
            assign masked_low_q[i]  = product_low[i] ? 26'(signed'(product_q[i])) : 26'd0;
            assign masked_high_q[i] = product_high[i] ? 26'(signed'(product_q[i])) : 26'd0;
        end else begin : unused
            assign masked_low_i[i]  = 26'd0;
            assign masked_high_i[i] = 26'd0;
            assign masked_low_q[i]  = 26'd0;
            assign masked_high_q[i] = 26'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (product_valid) begin
            for (int g = 0; g < GROUPS; g++) begin
                group_low_i[g]  <= (masked_low_i[4*g] + masked_low_i[4*g+1])
                                 + (masked_low_i[4*g+2] + masked_low_i[4*g+3]);
                group_high_i[g] <= (masked_high_i[4*g] + masked_high_i[4*g+1])
                                 + (masked_high_i[4*g+2] + masked_high_i[4*g+3]);
                group_low_q[g]  <= (masked_low_q[4*g] + masked_low_q[4*g+1])
                                 + (masked_low_q[4*g+2] + masked_low_q[4*g+3]);
                group_high_q[g] <= (masked_high_q[4*g] + masked_high_q[4*g+1])
                                 + (masked_high_q[4*g+2] + masked_high_q[4*g+3]);
            end
            group_complete  <= product_complete;
            group_sweep_end <= product_sweep_end;
            group_bank      <= product_bank;
            group_frequency <= product_frequency;
            group_chip      <= product_chip;
        end
    end

    always_ff @(posedge clk) begin
        if (group_valid) begin
            logic signed [27:0] low_i;
            logic signed [27:0] high_i;
            logic signed [27:0] low_q;
            logic signed [27:0] high_q;
            low_i  = '0;
            high_i = '0;
            low_q  = '0;
            high_q = '0;
            for (int g = 0; g < GROUPS; g++) begin
                low_i  = low_i + 28'(signed'(group_low_i[g]));
                high_i = high_i + 28'(signed'(group_high_i[g]));
                low_q  = low_q + 28'(signed'(group_low_q[g]));
                high_q = high_q + 28'(signed'(group_high_q[g]));
            end
            total_low_i     <= low_i;
            total_high_i    <= high_i;
            total_low_q     <= low_q;
            total_high_q    <= high_q;
            total_complete  <= group_complete;
            total_sweep_end <= group_sweep_end;
            total_bank      <= group_bank;
            total_frequency <= group_frequency;
            total_chip      <= group_chip;
        end
    end

    // chip accumulation
    assign sum_i = accumulator_i + total_low_i;
    assign sum_q = accumulator_q + total_low_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator_i <= '0;
            accumulator_q <= '0;
        end else if (total_valid) begin
            accumulator_i <= total_complete ? total_high_i : sum_i;
            accumulator_q <= total_complete ? total_high_q : sum_q;
        end
    end

    assign chip_write   = total_valid && total_complete;
    assign chip_address = {total_bank, total_frequency, total_chip};
    assign chip_i       = 32'(sum_i);
    assign chip_q       = 32'(sum_q);

endmodule
