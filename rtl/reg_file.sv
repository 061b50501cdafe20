module reg_file (
    input  logic             clk,
    input  logic             clk_config,
    input  logic             rst_n,
    input  logic             request,
    input  logic             hold_write,
    input  logic [15:0]      hold_address,
    input  logic [31:0]      hold_data,
    output logic             acknowledge,
    output logic [31:0]      read_data,
    input  logic             busy,
    input  logic [15:0]      frame,
    input  logic [2:0]       last_pens,
    input  logic [15:0]      framing_errors,
    input  logic             cube_valid,
    input  logic             copy_start,
    output logic             config_active,
    output logic [7:0][6:0]  active_bins,
    output logic [7:0][15:0] active_codes,
    output logic [31:0]      active_threshold,
    output logic [2:0]       active_pen_limit,
    output logic             active_enable,
    output logic             host_read,
    output logic [1:0]       host_bank,
    output logic [8:0]       host_address,
    input  logic             host_grant,
    input  logic [3:0][63:0] cube_data
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT,
        DATA,
        DONE
    } state_t;

    state_t           state;
    logic             request_seen;
    logic             perform;
    logic             cube_access;
    logic [10:0]      entry;
    logic             entry_q;
    logic             pair_hit;
    logic             immediate;
    logic [1:0]       served;
    logic [1:0]       served_bank;
    logic             served_q;
    logic             pair_valid;
    logic [10:0]      pair_entry;
    logic [31:0]      pair_data;
    logic             apply;
    logic             staging_write;
    logic             commit_write;
    logic             copy;
    logic             pending;
    logic [7:0][6:0]  staging_bins;
    logic [7:0][15:0] staging_codes;
    logic [31:0]      staging_threshold;
    logic [2:0]       staging_pen_limit;
    logic             staging_enable;
    logic             view_staging;
    logic [31:0]      register_data;

    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    // the access is performed one cycle after the synchronized request rises
    assign perform     = state == IDLE && request_seen;
    assign cube_access = hold_address[15:12] == 4'h1;
    assign entry       = hold_address[11:1];
    assign entry_q     = hold_address[0];
    assign pair_hit    = entry_q && pair_valid && pair_entry == entry;
    assign immediate   = hold_write || !cube_access || !cube_valid || pair_hit;

    assign host_read    = (perform && !immediate) || (state == WAIT && request_seen);
    assign host_bank    = entry[1:0];
    assign host_address = entry[10:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
            served      <= 2'd0;
            apply       <= 1'b0;
        end else begin
            served <= {served[0], host_read && host_grant};
            apply  <= perform && hold_write;
            case (state)
                IDLE: begin
                    if (perform) begin
                        if (immediate) begin
                            acknowledge <= 1'b1;
                            state       <= DONE;
                        end else if (host_grant) begin
                            state <= DATA;
                        end else begin
                            state <= WAIT;
                        end
                    end
                end
                WAIT: begin
                    if (!request_seen) begin
                        state <= IDLE;
                    end else if (host_grant) begin
                        state <= DATA;
                    end
                end
                DATA: begin
                    // The acknowledge rises a cycle before the read data settles.
                    // Its synchronizer holds off any use for two clk_reg cycles.
                    if (served[1]) begin
                        acknowledge <= 1'b1;
                        state       <= DONE;
                    end
                end
                DONE: begin
                    if (!request_seen) begin
                        acknowledge <= 1'b0;
                        state       <= IDLE;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            served_q <= 1'b0;
        end else begin
            served_q <= served[1];
        end
    end

    always_ff @(posedge clk) begin
        if (host_read && host_grant) begin
            served_bank <= entry[1:0];
        end
    end

    // captured pair for a Q read right after the I read of its entry
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
        end else if (served_q) begin
            pair_valid <= !entry_q;
        end else if (perform && !hold_write && cube_access) begin
            pair_valid <= !cube_valid && !entry_q;
        end
    end

    // an I read before the first pass captures a zero pair, so its Q stays 0 too
    always_ff @(posedge clk) begin
        if (served_q) begin
            pair_entry <= entry;
            pair_data  <= cube_data[served_bank][31:0];
        end else if (perform && !hold_write && cube_access && !cube_valid) begin
            pair_entry <= entry;
            pair_data  <= 32'd0;
        end
    end

    // read data
    always_ff @(posedge clk) begin
        if (perform && !hold_write) begin
            if (!cube_access) begin
                read_data <= register_data;
            end else if (!cube_valid) begin
                read_data <= 32'd0;
            end else if (pair_hit) begin
                read_data <= pair_data;
            end
        end else if (served_q) begin
            read_data <= entry_q ? cube_data[served_bank][31:0] : cube_data[served_bank][63:32];
        end
    end

    // a copy in this cycle is not yet in the active set
    assign view_staging = copy_start && pending;

    always_comb begin
        logic [15:0] address;
        address = hold_address;
        if (view_staging && (address[15:4] == 12'h003 || (address[15:2] == 14'h0010 && address[1:0] != 2'd3))) begin
            address = address - 16'h0020;
        end
        register_data = 32'd0;
        case (address) inside
            16'h0000: register_data = 32'h4752_4c54;
            16'h0001: register_data = {28'd0, view_staging ? staging_enable : active_enable,
                                       pending && !view_staging, cube_valid, busy};
            16'h0002: register_data = {16'd0, frame};
            16'h0003: register_data = {29'd0, last_pens};
            16'h0004: register_data = {16'd0, framing_errors};
            [16'h0010:16'h0017]: register_data = {25'd0, staging_bins[address[2:0]]};
            [16'h0018:16'h001f]: register_data = {16'd0, staging_codes[address[2:0]]};
            16'h0020: register_data = staging_threshold;
            16'h0021: register_data = {29'd0, staging_pen_limit};
            16'h0022: register_data = {31'd0, staging_enable};
            16'h0023: register_data = {31'd0, pending && !view_staging};
            [16'h0030:16'h0037]: register_data = {25'd0, active_bins[address[2:0]]};
            [16'h0038:16'h003f]: register_data = {16'd0, active_codes[address[2:0]]};
            16'h0040: register_data = active_threshold;
            16'h0041: register_data = {29'd0, active_pen_limit};
            16'h0042: register_data = {31'd0, active_enable};
            default:  register_data = 32'd0;
        endcase
    end

    // writes land one cycle after they are performed, and so does the copy
    // at beat 0, which keeps their order exactly as at the port
    assign staging_write = apply && hold_address[15:6] == 10'd0
                        && (hold_address[5:4] == 2'd1 || (hold_address[5:4] == 2'd2 && hold_address[3:0] <= 4'h2));
    assign commit_write  = apply && hold_address == 16'h0023 && hold_data[0];
    assign copy          = copy_start && pending;
    assign config_active = apply || copy_start;

    always_ff @(posedge clk_config or negedge rst_n) begin
        if (!rst_n) begin
            pending           <= 1'b0;
            staging_bins      <= '0;
            staging_codes     <= '0;
            staging_threshold <= 32'd0;
            staging_pen_limit <= 3'd0;
            staging_enable    <= 1'b0;
            active_bins       <= '0;
            active_codes      <= '0;
            active_threshold  <= 32'd0;
            active_pen_limit  <= 3'd0;
            active_enable     <= 1'b0;
        end else begin
            if (copy) begin
                active_bins       <= staging_bins;
                active_codes      <= staging_codes;
                active_threshold  <= staging_threshold;
                active_pen_limit  <= staging_pen_limit;
                active_enable     <= staging_enable;
            end
            if (commit_write) begin
                pending           <= 1'b1;
            end else if (staging_write || copy) begin
                pending           <= 1'b0;
            end
            if (staging_write) begin
                case (hold_address[5:3])
                    3'd2:    staging_bins[hold_address[2:0]] <= hold_data[6:0];
                    3'd3:    staging_codes[hold_address[2:0]] <= hold_data[15:0];
                    default: begin
                        case (hold_address[1:0])
                            2'd0:    staging_threshold <= hold_data;
                            2'd1:    staging_pen_limit <= hold_data[2:0];
                            default: staging_enable <= hold_data[0];
                        endcase
                    end
                endcase
            end
        end
    end

endmodule
