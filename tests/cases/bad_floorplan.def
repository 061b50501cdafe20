# written by bad_floorplan.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grillet ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2441280 1534680 ) ;
ROW ROW_0 CoreSite 10080 1001700 N DO 5044 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1005480 FS DO 5044 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 1009260 N DO 5044 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 1013040 FS DO 5044 BY 1 STEP 480 0 ;
COMPONENTS 60 ;
    - u_fb.bank\[0\].u_mem.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1332000 ) S ;
    - u_fb.bank\[1\].u_mem.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 769680 ) FS ;
    - u_fb.bank\[2\].u_mem.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 570780 ) N ;
    - u_fb.bank\[3\].u_mem.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_cube.bank\[0\].u_mem.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1646400 1332000 ) N ;
    - u_cube.bank\[1\].u_mem.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1646400 769680 ) FS ;
    - u_cube.bank\[2\].u_mem.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1646400 570780 ) N ;
    - u_cube.bank\[3\].u_mem.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1646400 11340 ) FS ;
    - u_chip.i_mem.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 868800 1386370 ) N ;
    - u_chip.q_mem.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 868800 11340 ) N ;
    - u_fill.a_reg sg13g2_sdfrbpq_1 + PLACED ( 900000 1001700 ) N ;
    - u_regs.u_request_sync.stage_reg sg13g2_sdfrbpq_1 + PLACED ( 920160 1001700 ) N ;
    - u_regs.u_request_sync.q_reg sg13g2_sdfrbpq_1 + PLACED ( 940320 1001700 ) N ;
    - u_mix.b_reg sg13g2_sdfrbpq_1 + PLACED ( 960480 1375020 ) N ;
    - u_despread.c2_reg sg13g2_sdfrbpq_1 + PLACED ( 980640 1001700 ) N ;
    - u_despread.c3_reg sg13g2_sdfrbpq_1 + PLACED ( 1000800 1001700 ) N ;
    - u_despread.c4_reg sg13g2_sdfrbpq_1 + PLACED ( 1020960 1001700 ) N ;
    - u_despread.c5_reg sg13g2_sdfrbpq_1 + PLACED ( 1041120 1001700 ) N ;
    - u_despread.c6_reg sg13g2_sdfrbpq_1 + PLACED ( 1061280 1001700 ) N ;
    - u_front.hold_reg sg13g2_sdfrbpq_1 + PLACED ( 1081440 1001700 ) N ;
    - scan_out_gate_0 sg13g2_and2_1 + PLACED ( 900000 1005480 ) FS ;
    - scan_out_gate_1 sg13g2_and2_1 + PLACED ( 920160 1005480 ) FS ;
    - scan_out_gate_3 sg13g2_and2_1 + PLACED ( 960480 1005480 ) FS ;
    - scan_out_gate_4 sg13g2_and2_1 + PLACED ( 980640 1005480 ) FS ;
    - scan_out_gate_5 sg13g2_and2_1 + PLACED ( 1000800 1005480 ) FS ;
    - scan_out_gate_6 sg13g2_and2_1 + PLACED ( 1020960 1005480 ) FS ;
    - scan_out_gate_7 sg13g2_and2_1 + PLACED ( 1041120 1005480 ) FS ;
    - spare_r00c00_tielo_0 sg13g2_tielo + PLACED ( 900000 1009260 ) N ;
    - spare_r00c00_tielo_1 sg13g2_tielo + PLACED ( 901920 1009260 ) N ;
    - spare_r00c00_tielo_2 sg13g2_tielo + PLACED ( 903840 1009260 ) N ;
    - spare_r00c00_tielo_3 sg13g2_tielo + PLACED ( 905760 1009260 ) N ;
    - spare_r00c00_inv_2_0 sg13g2_inv_2 + PLACED ( 907680 1009260 ) N ;
    - spare_r00c00_inv_2_1 sg13g2_inv_2 + PLACED ( 909600 1009260 ) N ;
    - spare_r00c00_buf_2_0 sg13g2_buf_2 + PLACED ( 911520 1009260 ) N ;
    - spare_r00c00_nand2_1_0 sg13g2_nand2_1 + PLACED ( 913920 1009260 ) N ;
    - spare_r00c00_nand2_1_1 sg13g2_nand2_1 + PLACED ( 915840 1009260 ) N ;
    - spare_r00c00_nor2_1_0 sg13g2_nor2_1 + PLACED ( 917760 1009260 ) N ;
    - spare_r00c00_nor2_1_1 sg13g2_nor2_1 + PLACED ( 919680 1009260 ) N ;
    - spare_r00c00_a21oi_1_0 sg13g2_a21oi_1 + PLACED ( 921600 1009260 ) N ;
    - spare_r00c00_o21ai_1_0 sg13g2_o21ai_1 + PLACED ( 924000 1009260 ) N ;
    - spare_r00c00_mux2_1_0 sg13g2_mux2_1 + PLACED ( 926400 1009260 ) N ;
    - spare_r00c00_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 931200 1009260 ) N ;
    - spare_r00c01_tielo_0 sg13g2_tielo + PLACED ( 900000 1013040 ) FS ;
    - spare_r00c01_tielo_1 sg13g2_tielo + PLACED ( 901920 1013040 ) FS ;
    - spare_r00c01_tielo_2 sg13g2_tielo + PLACED ( 903840 1013040 ) FS ;
    - spare_r00c01_tielo_3 sg13g2_tielo + PLACED ( 905760 1013040 ) FS ;
    - spare_r00c01_inv_2_0 sg13g2_inv_2 + PLACED ( 907680 1013040 ) FS ;
    - spare_r00c01_inv_2_1 sg13g2_inv_2 + PLACED ( 909600 1013040 ) FS ;
    - spare_r00c01_buf_2_0 sg13g2_buf_2 + PLACED ( 911520 1013040 ) FS ;
    - spare_r00c01_nand2_1_0 sg13g2_nand2_1 + PLACED ( 913920 1013040 ) FS ;
    - spare_r00c01_nand2_1_1 sg13g2_nand2_1 + PLACED ( 915840 1013040 ) FS ;
    - spare_r00c01_nor2_1_0 sg13g2_nor2_1 + PLACED ( 917760 1013040 ) FS ;
    - spare_r00c01_nor2_1_1 sg13g2_nor2_1 + PLACED ( 919680 1013040 ) FS ;
    - spare_r00c01_a21oi_1_0 sg13g2_a21oi_1 + PLACED ( 921600 1013040 ) FS ;
    - spare_r00c01_o21ai_1_0 sg13g2_o21ai_1 + PLACED ( 924000 1013040 ) FS ;
    - spare_r00c01_mux2_1_0 sg13g2_mux2_1 + PLACED ( 926400 1013040 ) FS ;
    - spare_r00c01_xor2_1_0 sg13g2_xor2_1 + PLACED ( 931200 1013040 ) FS ;
    - spare_r00c01_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 935040 1013040 ) FS ;
    - u_fill_gate.u_cell sg13g2_slgcp_1 + PLACED ( 300000 400000 ) N ;
    - u_fill.beat_reg sg13g2_sdfrbpq_1 + PLACED ( 300000 1001700 ) N ;
END COMPONENTS
PINS 23 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 1100000 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 2441280 400000 ) N ;
    - rpt_valid + NET rpt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 1150000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 830000 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 835000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 820000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 840000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 821920 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 841920 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 823840 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 843840 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 825760 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 845760 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 827680 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 847680 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 829600 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 849600 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 831520 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 851520 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 833440 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 853440 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -700000 ) ( 1100 700000 )
        + FIXED ( 35280 767340 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -700000 ) ( 1100 700000 )
        + FIXED ( 85680 767340 ) N ;
END PINS
NETS 39 ;
    - clk_core ( PIN clk_core ) ( u_fill.a_reg CLK ) ( u_regs.u_request_sync.stage_reg CLK ) ( u_regs.u_request_sync.q_reg CLK ) ( u_mix.b_reg CLK ) ( u_despread.c2_reg CLK ) ( u_despread.c3_reg CLK ) ( u_despread.c4_reg CLK ) ( u_despread.c5_reg CLK ) ( u_despread.c6_reg CLK ) ( spare_r00c01_sdfrbpq_1_0 CLK ) ( u_fill_gate.u_cell CLK ) + USE CLOCK ;
    - clk_reg ( PIN clk_reg ) ( u_front.hold_reg CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_fill.a_reg SCD ) + USE SIGNAL ;
    - chain_0 ( u_fill.a_reg Q ) ( u_regs.u_request_sync.stage_reg SCD ) + USE SIGNAL ;
    - request_meta ( u_regs.u_request_sync.stage_reg Q ) ( u_regs.u_request_sync.q_reg D ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - request_held ( u_front.hold_reg Q ) ( u_regs.u_request_sync.stage_reg D ) ( u_mix.b_reg SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_regs.u_request_sync.q_reg SCD ) + USE SIGNAL ;
    - request_sync ( u_regs.u_request_sync.q_reg Q ) ( scan_out_gate_1 A ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_front.hold_reg SCD ) + USE SIGNAL ;
    - chain_7 ( u_mix.b_reg Q ) ( scan_out_gate_7 A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - rpt_valid ( PIN rpt_valid ) ( spare_r00c01_nand2_1_0 Y ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_despread.c2_reg SCD ) + USE SIGNAL ;
    - chain_2 ( u_despread.c2_reg Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_despread.c3_reg SCD ) + USE SIGNAL ;
    - chain_3 ( u_despread.c3_reg Q ) ( scan_out_gate_3 A ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_despread.c4_reg SCD ) + USE SIGNAL ;
    - chain_4 ( u_despread.c4_reg Q ) ( scan_out_gate_4 A ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_despread.c5_reg SCD ) + USE SIGNAL ;
    - chain_5 ( u_despread.c5_reg Q ) ( scan_out_gate_5 A ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_despread.c6_reg SCD ) + USE SIGNAL ;
    - chain_6 ( u_despread.c6_reg Q ) ( scan_out_gate_6 A ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( scan_out_gate_0 B ) ( scan_out_gate_1 B ) ( scan_out_gate_3 B ) ( scan_out_gate_4 B ) ( scan_out_gate_5 B ) ( scan_out_gate_6 B ) ( scan_out_gate_7 B ) + USE SIGNAL ;
    - scan_out_gated_0 ( scan_out_gate_0 X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out_gated_1 ( scan_out_gate_1 X ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out_gated_3 ( scan_out_gate_3 X ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_out_gated_4 ( scan_out_gate_4 X ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_out_gated_5 ( scan_out_gate_5 X ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_out_gated_6 ( scan_out_gate_6 X ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_out_gated_7 ( scan_out_gate_7 X ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - spare_r00c00_low_0 ( spare_r00c00_tielo_0 L_LO ) ( spare_r00c00_inv_2_0 A ) ( spare_r00c00_inv_2_1 A ) ( spare_r00c00_buf_2_0 A ) ( spare_r00c00_nand2_1_0 A ) ( spare_r00c00_nand2_1_0 B ) ( spare_r00c00_nand2_1_1 A ) ( spare_r00c00_nand2_1_1 B ) ( spare_r00c00_nor2_1_0 A ) ( spare_r00c01_inv_2_0 A ) + USE SIGNAL ;
    - spare_r00c00_low_1 ( spare_r00c00_tielo_1 L_LO ) ( spare_r00c00_nor2_1_0 B ) ( spare_r00c00_nor2_1_1 A ) ( spare_r00c00_nor2_1_1 B ) ( spare_r00c00_a21oi_1_0 A1 ) ( spare_r00c00_a21oi_1_0 A2 ) ( spare_r00c00_a21oi_1_0 B1 ) ( spare_r00c00_o21ai_1_0 A1 ) ( spare_r00c00_o21ai_1_0 A2 ) + USE SIGNAL ;
    - spare_r00c00_low_2 ( spare_r00c00_tielo_2 L_LO ) ( spare_r00c00_o21ai_1_0 B1 ) ( spare_r00c00_mux2_1_0 A0 ) ( spare_r00c00_mux2_1_0 A1 ) ( spare_r00c00_mux2_1_0 S ) ( spare_r00c00_sdfrbpq_1_0 CLK ) ( spare_r00c00_sdfrbpq_1_0 D ) ( spare_r00c00_sdfrbpq_1_0 RESET_B ) ( spare_r00c00_sdfrbpq_1_0 SCD ) + USE SIGNAL ;
    - spare_r00c00_low_3 ( spare_r00c00_tielo_3 L_LO ) ( spare_r00c00_sdfrbpq_1_0 SCE ) + USE SIGNAL ;
    - spare_r00c01_low_0 ( spare_r00c01_tielo_0 L_LO ) ( spare_r00c01_inv_2_1 A ) ( spare_r00c01_buf_2_0 A ) ( spare_r00c01_nand2_1_0 A ) ( spare_r00c01_nand2_1_0 B ) ( spare_r00c01_nand2_1_1 A ) ( spare_r00c01_nand2_1_1 B ) ( spare_r00c01_nor2_1_0 A ) ( spare_r00c01_nor2_1_0 B ) + USE SIGNAL ;
    - spare_r00c01_low_1 ( spare_r00c01_tielo_1 L_LO ) ( spare_r00c01_nor2_1_1 A ) ( spare_r00c01_nor2_1_1 B ) ( spare_r00c01_a21oi_1_0 A1 ) ( spare_r00c01_a21oi_1_0 A2 ) ( spare_r00c01_a21oi_1_0 B1 ) ( spare_r00c01_o21ai_1_0 A1 ) ( spare_r00c01_o21ai_1_0 A2 ) ( spare_r00c01_o21ai_1_0 B1 ) + USE SIGNAL ;
    - spare_r00c01_low_2 ( spare_r00c01_tielo_2 L_LO ) ( spare_r00c01_mux2_1_0 A0 ) ( spare_r00c01_mux2_1_0 A1 ) ( spare_r00c01_mux2_1_0 S ) ( spare_r00c01_xor2_1_0 A ) ( spare_r00c01_xor2_1_0 B ) ( spare_r00c01_sdfrbpq_1_0 D ) ( spare_r00c01_sdfrbpq_1_0 RESET_B ) ( spare_r00c01_sdfrbpq_1_0 SCD ) + USE SIGNAL ;
    - spare_r00c01_low_3 ( spare_r00c01_tielo_3 L_LO ) ( spare_r00c01_sdfrbpq_1_0 SCE ) + USE SIGNAL ;
    - u_fill_gate_clock ( u_fill_gate.u_cell GCLK ) ( u_fill.beat_reg CLK ) + USE SIGNAL ;
END NETS
END DESIGN
