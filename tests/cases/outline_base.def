VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1800000 500000 ) ;
ROW ROW_0 CoreSite 10080 10080 N DO 3700 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 FS DO 3700 BY 1 STEP 480 0 ;
VIAS 2 ;
    - via5_6_2200_1200_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 100 390 470 420 + ROWCOL 1 2 ;
    - via4_5_2200_1200_2_5_480_480 + VIARULE via4Array + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5 + CUTSPACING 290 290 + ENCLOSURE 110 265 50 265 + ROWCOL 2 5 ;
END VIAS
COMPONENTS 2 ;
    - u_table.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 700320 200340 ) N + HALO 10000 10000 10000 10000 ;
    - u_ctrl.state_reg sg13g2_dfrbpq_1 + PLACED ( 40320 20160 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -240000 ) ( 1100 240000 )
        + LAYER TopMetal1 ( 148900 -240000 ) ( 151100 240000 )
        + LAYER TopMetal1 ( 298900 -240000 ) ( 301100 240000 )
        + LAYER TopMetal1 ( 448900 -240000 ) ( 451100 240000 )
        + LAYER TopMetal1 ( 598900 -240000 ) ( 601100 240000 )
        + LAYER TopMetal1 ( 748900 -240000 ) ( 751100 240000 )
        + LAYER TopMetal1 ( 898900 -240000 ) ( 901100 240000 )
        + LAYER TopMetal1 ( 1048900 -240000 ) ( 1051100 240000 )
        + LAYER TopMetal1 ( 1198900 -240000 ) ( 1201100 240000 )
        + LAYER TopMetal1 ( 1348900 -240000 ) ( 1351100 240000 )
        + LAYER TopMetal1 ( 1498900 -240000 ) ( 1501100 240000 )
        + LAYER TopMetal1 ( 1648900 -240000 ) ( 1651100 240000 )
        + FIXED ( 75000 250000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -240000 ) ( 1100 240000 )
        + LAYER TopMetal1 ( 148900 -240000 ) ( 151100 240000 )
        + LAYER TopMetal1 ( 298900 -240000 ) ( 301100 240000 )
        + LAYER TopMetal1 ( 448900 -240000 ) ( 451100 240000 )
        + LAYER TopMetal1 ( 598900 -240000 ) ( 601100 240000 )
        + LAYER TopMetal1 ( 748900 -240000 ) ( 751100 240000 )
        + LAYER TopMetal1 ( 898900 -240000 ) ( 901100 240000 )
        + LAYER TopMetal1 ( 1048900 -240000 ) ( 1051100 240000 )
        + LAYER TopMetal1 ( 1198900 -240000 ) ( 1201100 240000 )
        + LAYER TopMetal1 ( 1348900 -240000 ) ( 1351100 240000 )
        + LAYER TopMetal1 ( 1498900 -240000 ) ( 1501100 240000 )
        + FIXED ( 150000 250000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 40320 360 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 60480 ) N ;
    - data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 68040 ) N ;
    - data_in[2] + NET data_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 75600 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1799640 60480 ) N ;
    - res_data[1] + NET res_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1799640 68040 ) N ;
    - res_data[2] + NET res_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1799640 75600 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 75000 10000 ) ( 75000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 225000 10000 ) ( 225000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 375000 10000 ) ( 375000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 525000 10000 ) ( 525000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 675000 10000 ) ( 675000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 825000 10000 ) ( 825000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 975000 10000 ) ( 975000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 1125000 10000 ) ( 1125000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 1275000 10000 ) ( 1275000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 1425000 10000 ) ( 1425000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 1575000 10000 ) ( 1575000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 1725000 10000 ) ( 1725000 490000 )
      NEW Metal5 1200 + SHAPE STRIPE ( 10000 30000 ) ( 1790000 30000 )
      NEW Metal5 1200 + SHAPE STRIPE ( 10000 80000 ) ( 1790000 80000 )
      NEW Metal5 1200 + SHAPE STRIPE ( 10000 420000 ) ( 1790000 420000 )
      NEW Metal5 1200 + SHAPE STRIPE ( 10000 250000 ) ( 676100 250000 )
      NEW Metal5 1200 + SHAPE STRIPE ( 1273900 250000 ) ( 1790000 250000 )
      NEW Metal5 1200 + SHAPE STRIPE ( 705320 205340 ) ( 1111960 205340 )
      NEW Metal5 1200 + SHAPE STRIPE ( 705320 255740 ) ( 1111960 255740 )
      NEW Metal5 0 + SHAPE STRIPE ( 75000 30000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 225000 30000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 375000 30000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 525000 30000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 675000 30000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 825000 30000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 975000 30000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1125000 30000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1275000 30000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1425000 30000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1575000 30000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1725000 30000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 75000 80000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 225000 80000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 375000 80000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 525000 80000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 675000 80000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 825000 80000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 975000 80000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1125000 80000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1275000 80000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1425000 80000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1575000 80000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1725000 80000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 75000 420000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 225000 420000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 375000 420000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 525000 420000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 675000 420000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 825000 420000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 975000 420000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1125000 420000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1275000 420000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1425000 420000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1575000 420000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1725000 420000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 75000 250000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 225000 250000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 375000 250000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 525000 250000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 675000 250000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1275000 250000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1425000 250000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1575000 250000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1725000 250000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 825000 205340 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 975000 205340 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 825000 255740 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 975000 255740 ) via5_6_2200_1200_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 725320 205340 ) via4_5_2200_1200_2_5_480_480
      NEW Metal4 0 + SHAPE STRIPE ( 725320 255740 ) via4_5_2200_1200_2_5_480_480 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 150000 10000 ) ( 150000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 300000 10000 ) ( 300000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 450000 10000 ) ( 450000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 600000 10000 ) ( 600000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 750000 10000 ) ( 750000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 900000 10000 ) ( 900000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 1050000 10000 ) ( 1050000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 1200000 10000 ) ( 1200000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 1350000 10000 ) ( 1350000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 1500000 10000 ) ( 1500000 490000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 1650000 10000 ) ( 1650000 490000 )
      NEW Metal5 1200 + SHAPE STRIPE ( 10000 55000 ) ( 1790000 55000 )
      NEW Metal5 1200 + SHAPE STRIPE ( 10000 105000 ) ( 1790000 105000 )
      NEW Metal5 1200 + SHAPE STRIPE ( 10000 445000 ) ( 1790000 445000 )
      NEW Metal5 1200 + SHAPE STRIPE ( 10000 275000 ) ( 601100 275000 )
      NEW Metal5 1200 + SHAPE STRIPE ( 1198900 275000 ) ( 1790000 275000 )
      NEW Metal5 1200 + SHAPE STRIPE ( 705320 230540 ) ( 1111960 230540 )
      NEW Metal5 1200 + SHAPE STRIPE ( 705320 280940 ) ( 1111960 280940 )
      NEW Metal5 0 + SHAPE STRIPE ( 150000 55000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 300000 55000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 450000 55000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 600000 55000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 750000 55000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 900000 55000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1050000 55000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1200000 55000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1350000 55000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1500000 55000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1650000 55000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 150000 105000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 300000 105000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 450000 105000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 600000 105000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 750000 105000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 900000 105000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1050000 105000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1200000 105000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1350000 105000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1500000 105000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1650000 105000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 150000 445000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 300000 445000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 450000 445000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 600000 445000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 750000 445000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 900000 445000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1050000 445000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1200000 445000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1350000 445000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1500000 445000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1650000 445000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 150000 275000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 300000 275000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 450000 275000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 600000 275000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1200000 275000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1350000 275000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1500000 275000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1650000 275000 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 750000 230540 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 900000 230540 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1050000 230540 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 750000 280940 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 900000 280940 ) via5_6_2200_1200_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1050000 280940 ) via5_6_2200_1200_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 725320 230540 ) via4_5_2200_1200_2_5_480_480
      NEW Metal4 0 + SHAPE STRIPE ( 725320 280940 ) via4_5_2200_1200_2_5_480_480 ;
END SPECIALNETS
END DESIGN
