VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN placement_moved ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 15120 ) ;
ROW ROW_0 CoreSite 0 0 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 250 BY 1 STEP 480 0 ;
COMPONENTS 30 ;
    - u_fold.sum_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_fold.sum_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - u_fold.sum_reg_2 sg13g2_sdfrbpq_1 + PLACED ( 0 7560 ) N ;
    - u_fold.sum_reg_3 sg13g2_sdfrbpq_1 + PLACED ( 0 11340 ) FS ;
    - u_fold.sum_reg_4 sg13g2_sdfrbpq_1 + PLACED ( 17280 0 ) N ;
    - u_fold.sum_reg_5 sg13g2_sdfrbpq_1 + PLACED ( 17280 3780 ) FS ;
    - u_fold.sum_reg_6 sg13g2_sdfrbpq_1 + PLACED ( 17280 7560 ) N ;
    - u_fold.sum_reg_7 sg13g2_sdfrbpq_1 + PLACED ( 17280 11340 ) FS ;
    - _00100_ sg13g2_nand2_1 + PLACED ( 34560 0 ) N ;
    - _00101_ sg13g2_nand2_1 + PLACED ( 34560 3780 ) FS ;
    - _00102_ sg13g2_nand2_1 + PLACED ( 34560 7560 ) N ;
    - _00103_ sg13g2_nand2_1 + PLACED ( 34560 11340 ) FS ;
    - _00104_ sg13g2_nand2_1 + PLACED ( 51360 0 ) N ;
    - _00105_ sg13g2_nand2_1 + PLACED ( 51840 3780 ) FS ;
    - _00106_ sg13g2_nand2_1 + PLACED ( 51840 7560 ) N ;
    - _00107_ sg13g2_nand2_1 + PLACED ( 51840 11340 ) FS ;
    - _00108_ sg13g2_nand2_1 + PLACED ( 69120 0 ) N ;
    - _00109_ sg13g2_nand2_1 + PLACED ( 69120 3780 ) FS ;
    - _00200_ sg13g2_a22oi_1 + PLACED ( 69120 7560 ) N ;
    - _00201_ sg13g2_a22oi_1 + PLACED ( 69120 11340 ) FS ;
    - _00202_ sg13g2_a22oi_1 + PLACED ( 86400 0 ) N ;
    - _00203_ sg13g2_a22oi_1 + PLACED ( 86400 3780 ) FS ;
    - _00204_ sg13g2_a22oi_1 + PLACED ( 86400 7560 ) N ;
    - _00205_ sg13g2_a22oi_1 + PLACED ( 86400 11340 ) FS ;
    - hold1 sg13g2_buf_2 + PLACED ( 103680 0 ) N ;
    - hold2 sg13g2_buf_2 + PLACED ( 103680 3780 ) FS ;
    - hold3 sg13g2_buf_2 + PLACED ( 103680 7560 ) N ;
    - hold4 sg13g2_buf_2 + PLACED ( 103680 11340 ) FS ;
    - eco_delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 120960 0 ) N ;
    - eco_delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 120960 3780 ) FS ;
END COMPONENTS
END DESIGN
