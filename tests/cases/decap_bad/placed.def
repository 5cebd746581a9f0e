VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decap_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 60 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 60 BY 1 STEP 480 0 ;
COMPONENTS 13 ;
    - cell_a sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - fill_a sg13g2_fill_8 + PLACED ( 960 0 ) N ;
    - fill_b sg13g2_fill_2 + PLACED ( 4800 0 ) N ;
    - cell_b sg13g2_inv_1 + PLACED ( 5760 0 ) N ;
    - fill_c sg13g2_fill_2 + PLACED ( 6720 0 ) N ;
    - fill_d sg13g2_fill_1 + PLACED ( 7680 0 ) N ;
    - cell_c sg13g2_inv_1 + PLACED ( 8160 0 ) N ;
    - decap_a sg13g2_decap_4 + PLACED ( 9120 0 ) N ;
    - fill_e sg13g2_fill_2 + PLACED ( 11040 0 ) N ;
    - cell_d sg13g2_inv_1 + PLACED ( 12000 0 ) N ;
    - decap_b sg13g2_decap_4 + PLACED ( 12960 0 ) N ;
    - fill_f sg13g2_fill_4 + PLACED ( 14880 0 ) N ;
    - cell_e sg13g2_decap_8 + PLACED ( 0 3780 ) FS ;
END COMPONENTS
END DESIGN
