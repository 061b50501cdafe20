package grillet_pkg;

    // round(127 * cos(2 * pi * p / 256)) for p = 0 to 64
    function automatic logic [6:0] quarter_cosine(input logic [6:0] index);
        case (index)
            7'd0:    quarter_cosine = 7'd127;
            7'd1:    quarter_cosine = 7'd127;
            7'd2:    quarter_cosine = 7'd127;
            7'd3:    quarter_cosine = 7'd127;
            7'd4:    quarter_cosine = 7'd126;
            7'd5:    quarter_cosine = 7'd126;
            7'd6:    quarter_cosine = 7'd126;
            7'd7:    quarter_cosine = 7'd125;
            7'd8:    quarter_cosine = 7'd125;
            7'd9:    quarter_cosine = 7'd124;
            7'd10:   quarter_cosine = 7'd123;
            7'd11:   quarter_cosine = 7'd122;
            7'd12:   quarter_cosine = 7'd122;
            7'd13:   quarter_cosine = 7'd121;
            7'd14:   quarter_cosine = 7'd120;
            7'd15:   quarter_cosine = 7'd118;
            7'd16:   quarter_cosine = 7'd117;
            7'd17:   quarter_cosine = 7'd116;
            7'd18:   quarter_cosine = 7'd115;
            7'd19:   quarter_cosine = 7'd113;
            7'd20:   quarter_cosine = 7'd112;
            7'd21:   quarter_cosine = 7'd111;
            7'd22:   quarter_cosine = 7'd109;
            7'd23:   quarter_cosine = 7'd107;
            7'd24:   quarter_cosine = 7'd106;
            7'd25:   quarter_cosine = 7'd104;
            7'd26:   quarter_cosine = 7'd102;
            7'd27:   quarter_cosine = 7'd100;
            7'd28:   quarter_cosine = 7'd98;
            7'd29:   quarter_cosine = 7'd96;
            7'd30:   quarter_cosine = 7'd94;
            7'd31:   quarter_cosine = 7'd92;
            7'd32:   quarter_cosine = 7'd90;
            7'd33:   quarter_cosine = 7'd88;
            7'd34:   quarter_cosine = 7'd85;
            7'd35:   quarter_cosine = 7'd83;
            7'd36:   quarter_cosine = 7'd81;
            7'd37:   quarter_cosine = 7'd78;
            7'd38:   quarter_cosine = 7'd76;
            7'd39:   quarter_cosine = 7'd73;
            7'd40:   quarter_cosine = 7'd71;
            7'd41:   quarter_cosine = 7'd68;
            7'd42:   quarter_cosine = 7'd65;
            7'd43:   quarter_cosine = 7'd63;
            7'd44:   quarter_cosine = 7'd60;
            7'd45:   quarter_cosine = 7'd57;
            7'd46:   quarter_cosine = 7'd54;
            7'd47:   quarter_cosine = 7'd51;
            7'd48:   quarter_cosine = 7'd49;
            7'd49:   quarter_cosine = 7'd46;
            7'd50:   quarter_cosine = 7'd43;
            7'd51:   quarter_cosine = 7'd40;
            7'd52:   quarter_cosine = 7'd37;
            7'd53:   quarter_cosine = 7'd34;
            7'd54:   quarter_cosine = 7'd31;
            7'd55:   quarter_cosine = 7'd28;
            7'd56:   quarter_cosine = 7'd25;
            7'd57:   quarter_cosine = 7'd22;
            7'd58:   quarter_cosine = 7'd19;
            7'd59:   quarter_cosine = 7'd16;
            7'd60:   quarter_cosine = 7'd12;
            7'd61:   quarter_cosine = 7'd9;
            7'd62:   quarter_cosine = 7'd6;
            7'd63:   quarter_cosine = 7'd3;
            default: quarter_cosine = 7'd0;
        endcase
    endfunction

    // full-wave table value from the quarter wave and the phase quadrant
    function automatic logic signed [7:0] cosine(input logic [7:0] phase);
        logic [6:0] index;
        logic [6:0] magnitude;
        index = phase[6] ? (7'd64 - {1'b0, phase[5:0]}) : {1'b0, phase[5:0]};
        magnitude = quarter_cosine(index);
        cosine = (phase[7] ^ phase[6]) ? -signed'({1'b0, magnitude}) : signed'({1'b0, magnitude});
    endfunction

    function automatic logic signed [7:0] sine(input logic [7:0] phase);
        sine = cosine(phase - 8'd64);
    endfunction

    // rebuild gain round(2^36 / E_t) by trailing zeros of the bin, 64 and up alike
    function automatic logic [15:0] rebuild_gain(input logic [5:0] bin);
        if (bin[0]) begin
            rebuild_gain = 16'd33253;
        end else if (bin[1]) begin
            rebuild_gain = 16'd33218;
        end else if (bin[2]) begin
            rebuild_gain = 16'd33201;
        end else if (bin[3]) begin
            rebuild_gain = 16'd33150;
        end else if (bin[4]) begin
            rebuild_gain = 16'd33290;
        end else if (bin[5]) begin
            rebuild_gain = 16'd33213;
        end else begin
            rebuild_gain = 16'd33286;
        end
    endfunction

endpackage
