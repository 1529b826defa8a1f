VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN valbonne_rng ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 5000 ) N ;
    - dm_valid0 + NET dm_valid0 + DIRECTION INPUT + USE SIGNAL
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 30000 ) N ;
    - res_ready + NET res_ready + DIRECTION INPUT + USE SIGNAL
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99640 30000 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99640 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 40000 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 50000 360 ) N ;
END PINS
END DESIGN
