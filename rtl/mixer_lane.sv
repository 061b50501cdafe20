module mixer_lane (
    input  logic               clk,
    input  logic               load_sample,
    input  logic               load_product,
    input  logic [15:0]        sample,
    input  logic [7:0]         phase,
    output logic signed [23:0] product_i,
    output logic signed [23:0] product_q
);

    import grillet_pkg::*;

    logic signed [15:0] sample_q;
    logic signed [7:0]  cosine_q;
    logic signed [7:0]  sine_q;

    always_ff @(posedge clk) begin
        if (load_sample) begin
            sample_q <= signed'(sample);
            cosine_q <= cosine(phase);
            sine_q   <= sine(phase);
        end
    end

    always_ff @(posedge clk) begin
        if (load_product) begin
            product_i <= sample_q * cosine_q;
            product_q <= sample_q * sine_q;
        end
    end

endmodule
