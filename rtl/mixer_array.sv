module mixer_array #(
    parameter int LANES = 6
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          lane_valid,
    input  logic [LANES-1:0][15:0]        lane_sample,
    input  logic [LANES-1:0][7:0]         lane_phase,
    input  logic [LANES-1:0]              low_mask,
    input  logic [LANES-1:0]              high_mask,
    input  logic                          chip_complete,
    input  logic                          sweep_end,
    input  logic                          bank,
    input  logic [2:0]                    frequency,
    input  logic [3:0]                    chip,
    output logic                          active,
    output logic                          product_valid,
    output logic signed [LANES-1:0][23:0] product_i,
    output logic signed [LANES-1:0][23:0] product_q,
    output logic [LANES-1:0]              product_low,
    output logic [LANES-1:0]              product_high,
    output logic                          product_complete,
    output logic                          product_sweep_end,
    output logic                          product_bank,
    output logic [2:0]                    product_frequency,
    output logic [3:0]                    product_chip
);

    logic             sample_valid;
    logic [LANES-1:0] sample_low;
    logic [LANES-1:0] sample_high;
    logic             sample_complete;
    logic             sample_sweep_end;
    logic             sample_bank;
    logic [2:0]       sample_frequency;
    logic [3:0]       sample_chip;

    assign active = lane_valid || sample_valid || product_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid  <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            sample_valid  <= lane_valid;
            product_valid <= sample_valid;
        end
    end

    // tags travel with the lanes
    always_ff @(posedge clk) begin
        if (lane_valid) begin
            sample_low       <= low_mask;
            sample_high      <= high_mask;
            sample_complete  <= chip_complete;
            sample_sweep_end <= sweep_end;
            sample_bank      <= bank;
            sample_frequency <= frequency;
            sample_chip      <= chip;
        end
        if (sample_valid) begin
            product_low       <= sample_low;
            product_high      <= sample_high;
            product_complete  <= sample_complete;
            product_sweep_end <= sample_sweep_end;
            product_bank      <= sample_bank;
            product_frequency <= sample_frequency;
            product_chip      <= sample_chip;
        end
    end

    for (genvar i = 0; i < LANES; i++) begin : lane
        mixer_lane u_lane (
            .clk          (clk),
            .load_sample  (lane_valid),
            .load_product (sample_valid),
            .sample       (lane_sample[i]),
            .phase        (lane_phase[i]),
            .product_i    (product_i[i]),
            .product_q    (product_q[i])
        );
    end

endmodule
