VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 68160 37800 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 22 ;
- flop_0 sg13g2_dfrbpq_1 + PLACED ( 10080 11340 ) FS ;
- flop_1 sg13g2_dfrbpq_1 + PLACED ( 10080 15120 ) N ;
- flop_2 sg13g2_dfrbpq_1 + PLACED ( 10080 18900 ) FS ;
- flop_3 sg13g2_dfrbpq_1 + PLACED ( 10080 22680 ) N ;
- flop_4 sg13g2_dfrbpq_1 + PLACED ( 23040 11340 ) FS ;
- flop_5 sg13g2_dfrbpq_1 + PLACED ( 23040 15120 ) N ;
- flop_6 sg13g2_dfrbpq_1 + PLACED ( 23040 18900 ) FS ;
- flop_7 sg13g2_dfrbpq_1 + PLACED ( 23040 22680 ) N ;
- buffer_0 sg13g2_buf_8 + PLACED ( 36000 11340 ) FS ;
- buffer_1 sg13g2_buf_8 + PLACED ( 36000 15120 ) N ;
- buffer_2 sg13g2_buf_8 + PLACED ( 36000 18900 ) FS ;
- buffer_3 sg13g2_buf_8 + PLACED ( 36000 22680 ) N ;
- gate_0 sg13g2_nand2_1 + PLACED ( 42240 11340 ) FS ;
- gate_1 sg13g2_nand2_1 + PLACED ( 42240 15120 ) N ;
- decap_0 sg13g2_decap_8 + PLACED ( 44160 11340 ) FS ;
- decap_1 sg13g2_decap_8 + PLACED ( 44160 15120 ) N ;
- decap_2 sg13g2_decap_8 + PLACED ( 42240 18900 ) FS ;
- decap_3 sg13g2_decap_8 + PLACED ( 42240 22680 ) N ;
- fill_0 sg13g2_fill_8 + PLACED ( 47520 11340 ) FS ;
- fill_1 sg13g2_fill_8 + PLACED ( 47520 15120 ) N ;
- fill_2 sg13g2_fill_8 + PLACED ( 45600 18900 ) FS ;
- fill_3 sg13g2_fill_8 + PLACED ( 45600 22680 ) N ;
END COMPONENTS
END DESIGN
