VERSION 5.8 ;
MACRO outline_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1800 BY 500 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  448.9 10 451.1 490 ;
    END
  END VDD
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  29.9 0 30.1 0.72 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 100.48 0.72 100.68 ;
    END
  END data_in[0]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1799.28 68.94 1800 69.14 ;
    END
  END data_out[0]
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 200.48 0.72 200.68 ;
    END
  END enable
END outline_case
END LIBRARY
