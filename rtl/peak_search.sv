module peak_search (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,
    input  logic [7:0][6:0]  frequency_bins,
    input  logic [2:0][5:0]  excluded,
    input  logic [2:0]       excluded_valid,
    output logic             active,
    output logic             cube_read,
    output logic [8:0]       cube_address,
    input  logic [3:0][63:0] cube_data,
    output logic             done,
    output logic             found,
    output logic [32:0]      peak_magnitude,
    output logic [10:0]      peak_index
);

    logic                   reading;
    logic [8:0]             address;
    logic [2:0]             tag_valid;
    logic [2:0][8:0]        tag_address;
    logic                   eligible;
    logic                   magnitude_valid;
    logic [3:0][32:0]       magnitude;
    logic [8:0]             magnitude_address;
    logic                   pair_valid;
    logic [1:0][32:0]       pair_magnitude;
    logic [1:0][1:0]        pair_bank;
    logic [8:0]             pair_address;
    logic                   final_valid;
    logic [32:0]            final_magnitude;
    logic [1:0]             final_bank;
    logic [8:0]             final_address;
    logic [3:0]             finish;

    assign active = start || reading || tag_valid != 3'd0 || magnitude_valid || pair_valid
                 || final_valid || finish != 4'd0;

    // one address of all four macros per cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            address <= 9'd0;
        end else if (start) begin
            reading <= 1'b1;
            address <= 9'd0;
        end else if (reading) begin
            address <= address + 9'd1;
            if (address == 9'd511) begin
                reading <= 1'b0;
            end
        end
    end

    assign cube_read    = reading;
    assign cube_address = address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 3'd0;
        end else begin
            tag_valid <= {tag_valid[1:0], reading};
        end
    end

    always_ff @(posedge clk) begin
        if (reading) begin
            tag_address[0] <= address;
        end
        if (tag_valid[0]) begin
            tag_address[1] <= tag_address[0];
        end
        if (tag_valid[1]) begin
            tag_address[2] <= tag_address[1];
        end
    end

    // a frequency with bin 0 and a reported pair are left out
    always_comb begin
        eligible = frequency_bins[tag_address[2][8:6]] != 7'd0;
        for (int k = 0; k < 3; k++) begin
            if (excluded_valid[k] && excluded[k] == tag_address[2][8:3]) begin
                eligible = 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_valid <= 1'b0;
            pair_valid      <= 1'b0;
            final_valid     <= 1'b0;
            finish          <= 4'd0;
        end else begin
            magnitude_valid <= tag_valid[2] && eligible;
            pair_valid      <= magnitude_valid;
            final_valid     <= pair_valid;
            finish          <= {finish[2:0], tag_valid[2] && !tag_valid[1]};
        end
    end

    // |I| + |Q| of the four entries
    always_ff @(posedge clk) begin
        if (tag_valid[2]) begin
            for (int b = 0; b < 4; b++) begin
                logic        sign_i;
                logic        sign_q;
                logic [31:0] folded_i;
                logic [31:0] folded_q;
                sign_i       = cube_data[b][63];
                sign_q       = cube_data[b][31];
                folded_i     = cube_data[b][63:32] ^ {32{sign_i}};
                folded_q     = cube_data[b][31:0] ^ {32{sign_q}};
                magnitude[b] <= 33'(folded_i) + 33'(folded_q) + 33'(sign_i) + 33'(sign_q);
            end
            magnitude_address <= tag_address[2];
        end
    end

    assign done = finish[3];

    // reduction tree, equal values keep the lower index
    always_ff @(posedge clk) begin
        if (magnitude_valid) begin
            for (int k = 0; k < 2; k++) begin
                if (magnitude[2*k+1] > magnitude[2*k]) begin
                    pair_magnitude[k] <= magnitude[2*k+1];
                    pair_bank[k]      <= 2'(2 * k + 1);
                end else begin
                    pair_magnitude[k] <= magnitude[2*k];
                    pair_bank[k]      <= 2'(2 * k);
                end
            end
            pair_address <= magnitude_address;
        end
        if (pair_valid) begin
            if (pair_magnitude[1] > pair_magnitude[0]) begin
                final_magnitude <= pair_magnitude[1];
                final_bank      <= pair_bank[1];
            end else begin
                final_magnitude <= pair_magnitude[0];
                final_bank      <= pair_bank[0];
            end
            final_address <= pair_address;
        end
    end

    // running maximum in scan order, which is index order
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found          <= 1'b0;
            peak_magnitude <= 33'd0;
            peak_index     <= 11'd0;
        end else if (start) begin
            found          <= 1'b0;
            peak_magnitude <= 33'd0;
            peak_index     <= 11'd0;
        end else if (final_valid && (!found || final_magnitude > peak_magnitude)) begin
            found          <= 1'b1;
            peak_magnitude <= final_magnitude;
            peak_index     <= {final_address, final_bank};
        end
    end

endmodule
