module valbonne_rng (clk,
    dm_valid0,
    res_ready,
    res_valid,
    scan_out);
 input clk;
 input dm_valid0;
 input res_ready;
 output res_valid;
 output [1:0] scan_out;

endmodule
