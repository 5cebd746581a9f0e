VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 100000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 1200 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - spare_0_nand sg13g2_nand2_1 + PLACED ( 20160 11340 ) N ;
    - spare_0_nor sg13g2_nor2_1 + PLACED ( 22080 11340 ) N ;
    - spare_0_tie sg13g2_tielo + PLACED ( 24000 11340 ) N ;
    - spare_0_flop sg13g2_sdfrbpq_1 + PLACED ( 25920 11340 ) N ;
    - spare_1_nand sg13g2_nand2_1 + PLACED ( 400320 11340 ) N ;
    - spare_1_tie sg13g2_tielo + PLACED ( 402240 11340 ) N ;
    - spare_2_tie sg13g2_tielo + PLACED ( 40320 11340 ) N ;
    - spare_2_nand sg13g2_nand2_1 + PLACED ( 42240 11340 ) N ;
    - spare_2_flop sg13g2_sdfrbpq_1 + PLACED ( 44160 11340 ) N ;
    - near_logic sg13g2_inv_1 + PLACED ( 150240 11340 ) N ;
    - far_logic sg13g2_inv_1 + PLACED ( 450240 11340 ) N ;
    - far_driver sg13g2_buf_1 + PLACED ( 460320 11340 ) N ;
END COMPONENTS
NETS 6 ;
    - spare_0_low ( spare_0_tie L_LO ) ( spare_0_nand A ) ( spare_0_nand B ) ( spare_0_nor A ) ( spare_0_nor B )
      ( spare_0_flop D ) ( spare_0_flop SCD ) ( spare_0_flop SCE ) ( spare_0_flop RESET_B ) ( spare_0_flop CLK ) + USE SIGNAL ;
    - spare_1_low ( spare_1_tie L_LO ) ( spare_1_nand A ) + USE SIGNAL ;
    - spare_2_low ( spare_2_tie L_LO ) ( spare_2_nand A ) ( spare_2_nand B )
      ( spare_2_flop D ) ( spare_2_flop SCD ) ( spare_2_flop SCE ) ( spare_2_flop RESET_B ) + USE SIGNAL ;
    - logic_net ( far_driver X ) ( spare_1_nand B ) ( spare_2_flop CLK ) ( far_logic A ) + USE SIGNAL ;
    - near_net ( near_logic A ) + USE SIGNAL ;
    - driver_net ( far_driver A ) + USE SIGNAL ;
END NETS
END DESIGN
