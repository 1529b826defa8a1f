VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_moved ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60480 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 1200 + SHAPE STRIPE ( 0 10080 ) ( 120000 10080 )
      NEW Metal5 1200 + SHAPE STRIPE ( 0 39060 ) ( 120000 39060 )
      NEW TopMetal1 1800 + SHAPE STRIPE ( 30000 0 ) ( 30000 60480 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal5 1200 + SHAPE STRIPE ( 0 22680 ) ( 120000 22680 )
      NEW TopMetal1 1800 + SHAPE STRIPE ( 90000 0 ) ( 90000 60480 ) ;
END SPECIALNETS
END DESIGN
