VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO valbonne_rng
  FOREIGN valbonne_rng 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 60 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  20 1 22.2 59 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  60 1 62.2 59 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 4.9 0.72 5.1 ;
    END
  END clk
  PIN dm_valid0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 29.9 0.72 30.1 ;
    END
  END dm_valid0
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 39.9 100 40.1 ;
    END
  END res_valid
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  39.9 0 40.1 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  49.9 0 50.1 0.72 ;
    END
  END scan_out[1]
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 60 ;
    LAYER Metal2 ;
     RECT  0 0 100 60 ;
    LAYER Metal3 ;
     RECT  0 0 100 60 ;
    LAYER Metal4 ;
     RECT  0 0 100 60 ;
    LAYER Metal5 ;
     RECT  0 0 100 60 ;
    LAYER TopMetal1 ;
     RECT  0 0 18.36 60 ;
     RECT  23.84 0 58.36 60 ;
     RECT  63.84 0 100 60 ;
  END
END valbonne_rng

END LIBRARY
