# not isolated: res_data[0] feeds logic, res_data[1] feeds a scan input, scan_out[0] has no buffer, dm_sample0[0] drives a delay gate, res_data[2] is driven by a repair buffer
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN valbonne_rng ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 125 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 125 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - clk_trunk_0 sg13g2_buf_16 + PLACED ( 0 0 ) N ;
    - port_buffer_scan_in_0 sg13g2_buf_4 + PLACED ( 12000 0 ) N ;
    - port_buffer_scan_en sg13g2_buf_4 + PLACED ( 15840 0 ) N ;
    - port_buffer_dm_valid0 sg13g2_buf_4 + PLACED ( 19680 0 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 23520 0 ) N ;
    - u_results.valid_reg sg13g2_sdfrbpq_1 + PLACED ( 27840 0 ) N ;
    - u_results.data_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - port_buffer_res_valid sg13g2_buf_4 + PLACED ( 16800 3780 ) FS ;
    - port_buffer_res_data_0 sg13g2_buf_4 + PLACED ( 20640 3780 ) FS ;
    - port_buffer_res_data_1 sg13g2_buf_4 + PLACED ( 24480 3780 ) FS ;
    - rebuffer7 sg13g2_buf_2 + PLACED ( 28320 3780 ) FS ;
    - _100_ sg13g2_inv_1 + PLACED ( 30720 3780 ) FS ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - dm_valid0 + NET dm_valid0 + DIRECTION INPUT + USE SIGNAL ;
    - dm_sample0[0] + NET dm_sample0[0] + DIRECTION INPUT + USE SIGNAL ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[1] + NET res_data[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - res_data[2] + NET res_data[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( clk_trunk_0 A ) + USE CLOCK ;
    - clk_trunk_net_0 ( clk_trunk_0 X ) ( u_results.valid_reg CLK ) ( u_results.data_reg_1 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( port_buffer_scan_in_0 A ) + USE SIGNAL ;
    - port_net_scan_in_0 ( port_buffer_scan_in_0 X ) ( u_results.valid_reg SCD ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( port_buffer_scan_en A ) + USE SIGNAL ;
    - port_net_scan_en ( port_buffer_scan_en X ) ( u_results.valid_reg SCE ) ( u_results.data_reg_1 SCE ) + USE SIGNAL ;
    - dm_valid0 ( PIN dm_valid0 ) ( port_buffer_dm_valid0 A ) + USE SIGNAL ;
    - port_net_dm_valid0 ( port_buffer_dm_valid0 X ) ( u_results.valid_reg D ) + USE SIGNAL ;
    - dm_sample0[0] ( PIN dm_sample0[0] ) ( hold1 A ) + USE SIGNAL ;
    - net1 ( hold1 X ) ( u_results.data_reg_1 D ) + USE SIGNAL ;
    - u_results.valid ( u_results.valid_reg Q ) ( port_buffer_res_valid A ) ( port_buffer_res_data_0 A )
      ( port_buffer_res_data_1 A ) ( rebuffer7 A ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) ( port_buffer_res_valid X ) + USE SIGNAL ;
    - res_data[0] ( PIN res_data[0] ) ( port_buffer_res_data_0 X ) ( _100_ A ) + USE SIGNAL ;
    - res_data[1] ( PIN res_data[1] ) ( port_buffer_res_data_1 X ) ( u_results.data_reg_1 SCD ) + USE SIGNAL ;
    - res_data[2] ( PIN res_data[2] ) ( rebuffer7 X ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_results.data_reg_1 Q ) + USE SIGNAL ;
END NETS
END DESIGN
