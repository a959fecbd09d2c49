# ------------------------------------------------------------------
# fixed.def   spare islands after a metal fix, for tests/spares
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fixed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 200000 ) ;

COMPONENTS 35 ;
    - spare_0_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 50000 37800 ) N ;
    - spare_0_flop_1 sg13g2_sdfrbpq_1 + FIXED ( 66800 37800 ) N ;
    - spare_0_nand2_0 sg13g2_nand2_1 + FIXED ( 83600 37800 ) N ;
    - spare_0_nand2_1 sg13g2_nand2_1 + FIXED ( 85520 37800 ) N ;
    - spare_0_nor2_0 sg13g2_nor2_1 + FIXED ( 87440 37800 ) N ;
    - spare_0_nor2_1 sg13g2_nor2_1 + FIXED ( 89360 37800 ) N ;
    - spare_0_inv_0 sg13g2_inv_1 + FIXED ( 91280 37800 ) N ;
    - spare_0_inv_1 sg13g2_inv_1 + FIXED ( 92720 37800 ) N ;
    - spare_0_mux2_0 sg13g2_mux2_1 + FIXED ( 94160 37800 ) N ;
    - spare_0_a21oi_0 sg13g2_a21oi_1 + FIXED ( 98960 37800 ) N ;
    - spare_0_buf_0 sg13g2_buf_4 + FIXED ( 101360 37800 ) N ;
    - spare_0_tie_high sg13g2_tiehi + FIXED ( 105200 37800 ) N ;
    - spare_0_tie_low sg13g2_tielo + FIXED ( 107120 37800 ) N ;
    - spare_1_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 300000 37800 ) N ;
    - spare_1_flop_1 sg13g2_sdfrbpq_1 + FIXED ( 316800 37800 ) N ;
    - spare_1_nand2_0 sg13g2_nand2_1 + FIXED ( 333600 37800 ) N ;
    - spare_1_nand2_1 sg13g2_nand2_1 + FIXED ( 335520 37800 ) N ;
    - spare_1_nor2_0 sg13g2_nor2_1 + FIXED ( 337440 37800 ) N ;
    - spare_1_nor2_1 sg13g2_nor2_1 + FIXED ( 339360 37800 ) N ;
    - spare_1_inv_0 sg13g2_inv_1 + FIXED ( 341280 37800 ) N ;
    - spare_1_inv_1 sg13g2_inv_1 + FIXED ( 342720 37800 ) N ;
    - spare_1_mux2_0 sg13g2_mux2_1 + FIXED ( 344160 37800 ) N ;
    - spare_1_o21ai_0 sg13g2_o21ai_1 + FIXED ( 348960 37800 ) N ;
    - spare_1_buf_0 sg13g2_buf_4 + FIXED ( 351360 37800 ) N ;
    - spare_1_tie_high sg13g2_tiehi + FIXED ( 355200 37800 ) N ;
    - spare_1_tie_low sg13g2_tielo + FIXED ( 357120 37800 ) N ;
    - func_0 sg13g2_nand2_1 + PLACED ( 20000 37800 ) N ;
    - func_1 sg13g2_nand2_1 + PLACED ( 80000 41580 ) N ;
    - func_2 sg13g2_nand2_1 + PLACED ( 140000 45360 ) N ;
    - func_3 sg13g2_nand2_1 + PLACED ( 200000 37800 ) N ;
    - func_4 sg13g2_nand2_1 + PLACED ( 260000 41580 ) N ;
    - func_5 sg13g2_nand2_1 + PLACED ( 320000 45360 ) N ;
    - func_6 sg13g2_nand2_1 + PLACED ( 380000 37800 ) N ;
    - func_7 sg13g2_nand2_1 + PLACED ( 440000 41580 ) N ;
    - clkbuf_0 sg13g2_buf_4 + PLACED ( 200000 75600 ) N ;
END COMPONENTS

PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET chain_0 + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET chain_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 17 ;
    - clk_leaf ( spare_0_flop_0 CLK ) ( spare_0_flop_1 CLK ) ( spare_1_flop_0 CLK ) ( spare_1_flop_1 CLK ) ( clkbuf_0 X ) + USE CLOCK ;
    - spare_0_low ( spare_0_flop_1 D ) ( spare_0_nand2_1 A ) ( spare_0_nand2_1 B ) ( spare_0_nor2_0 A ) ( spare_0_nor2_0 B ) ( spare_0_nor2_1 A ) ( spare_0_nor2_1 B ) ( spare_0_inv_1 A ) ( spare_0_mux2_0 A0 ) ( spare_0_mux2_0 A1 ) ( spare_0_mux2_0 S ) ( spare_0_a21oi_0 A1 ) ( spare_0_a21oi_0 A2 ) ( spare_0_a21oi_0 B1 ) ( spare_0_buf_0 A ) ( spare_0_tie_low L_LO ) ;
    - spare_0_high ( spare_0_flop_1 RESET_B ) ( spare_0_tie_high L_HI ) ;
    - scan_en ( spare_0_flop_0 SCE ) ( spare_0_flop_1 SCE ) ( spare_1_flop_0 SCE ) ( spare_1_flop_1 SCE ) ( PIN scan_en ) ;
    - rst_n ( spare_0_flop_0 RESET_B ) ( PIN rst_n ) ;
    - data_0 ( spare_0_nand2_0 A ) ( func_0 Y ) ( func_1 A ) ( func_2 A ) ( func_3 A ) ( func_4 A ) ( func_5 A ) ( func_6 A ) ( func_7 A ) ;
    - data_1 ( spare_0_nand2_0 B ) ( func_1 Y ) ;
    - fix_n ( spare_0_nand2_0 Y ) ( spare_0_inv_0 A ) ;
    - fix_d ( spare_0_inv_0 Y ) ( spare_0_flop_0 D ) ;
    - spare_1_low ( spare_1_flop_0 D ) ( spare_1_flop_1 D ) ( spare_1_nand2_0 A ) ( spare_1_nand2_0 B ) ( spare_1_nand2_1 A ) ( spare_1_nand2_1 B ) ( spare_1_nor2_0 B ) ( spare_1_nor2_1 A ) ( spare_1_nor2_1 B ) ( spare_1_inv_0 A ) ( spare_1_inv_1 A ) ( spare_1_mux2_0 A0 ) ( spare_1_mux2_0 A1 ) ( spare_1_mux2_0 S ) ( spare_1_o21ai_0 A1 ) ( spare_1_o21ai_0 A2 ) ( spare_1_o21ai_0 B1 ) ( spare_1_buf_0 A ) ( spare_1_tie_low L_LO ) ;
    - spare_1_high ( spare_1_flop_0 RESET_B ) ( spare_1_flop_1 RESET_B ) ( spare_1_tie_high L_HI ) ;
    - clk ( clkbuf_0 A ) ( PIN clk ) + USE CLOCK ;
    - chain_0 ( PIN scan_in[0] ) ( spare_0_flop_0 SCD ) ;
    - chain_1 ( spare_0_flop_0 Q ) ( spare_0_flop_1 SCD ) ( func_2 B ) ;
    - chain_2 ( spare_0_flop_1 Q ) ( spare_1_flop_0 SCD ) ;
    - chain_3 ( spare_1_flop_0 Q ) ( spare_1_flop_1 SCD ) ;
    - chain_out ( spare_1_flop_1 Q ) ( PIN scan_out[0] ) ;
END NETS

END DESIGN
