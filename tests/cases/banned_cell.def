VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN banned_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60480 ) ;
COMPONENTS 3 ;
    - u_fold.sum_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - hold1 sg13g2_buf_2 + PLACED ( 17280 0 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 34560 0 ) N ;
END COMPONENTS
END DESIGN
