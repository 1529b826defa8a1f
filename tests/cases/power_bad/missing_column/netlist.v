module power_case (clk,
    rst_n,
    enable,
    sample,
    res_data);
 input clk;
 input rst_n;
 input enable;
 input sample;
 output [1:0] res_data;

 wire _10_;
 wire _11_;
 wire _12_;
 wire _13_;
 wire _14_;
 wire _15_;
 wire clk_trunk_net;
 wire clk_search;
 wire clknet_0_clk_search;
 wire _gclk_1_;
 wire clknet_leaf_0__gclk_1_;
 wire net1;
 wire net2;
 wire tie_net;
 wire \u_search.state[0] ;
 wire \u_search.u_butterfly.a_re_0[0] ;

 sg13g2_buf_8 clk_trunk_0 (.A(clk),
    .X(clk_trunk_net));
 sg13g2_slgcp_1 \u_clocks.u_gate_search.u_cell  (.GATE(_10_),
    .SCE(tie_net),
    .CLK(clk_trunk_net),
    .GCLK(clk_search));
 sg13g2_buf_8 clkbuf_0_clk_search (.A(clk_search),
    .X(clknet_0_clk_search));
 sg13g2_slgcp_1 \clockgate$_1  (.GATE(_11_),
    .SCE(tie_net),
    .CLK(clknet_0_clk_search),
    .GCLK(_gclk_1_));
 sg13g2_buf_8 clkbuf_leaf_0__gclk_1_ (.A(_gclk_1_),
    .X(clknet_leaf_0__gclk_1_));
 sg13g2_dfrbpq_1 \u_search.u_butterfly.a_re_0[0]$_DFF_P_  (.CLK(clknet_leaf_0__gclk_1_),
    .D(_12_),
    .RESET_B(rst_n),
    .Q(\u_search.u_butterfly.a_re_0[0] ));
 sg13g2_dfrbpq_1 \u_search.state[0]$_DFF_PP0_  (.CLK(clknet_0_clk_search),
    .D(_13_),
    .RESET_B(rst_n),
    .Q(\u_search.state[0] ));
 sg13g2_dfrbpq_1 \u_results.res_valid$_DFF_PP0_  (.CLK(clk_trunk_net),
    .D(\u_search.state[0] ),
    .RESET_B(rst_n),
    .Q(res_data[0]));
 sg13g2_tielo tie_0 (.L_LO(tie_net));
 sg13g2_inv_1 _20_ (.A(enable),
    .Y(_10_));
 sg13g2_and2_1 _21_ (.A(\u_search.state[0] ),
    .B(enable),
    .X(_11_));
 sg13g2_nor2_1 _22_ (.A(sample),
    .B(enable),
    .Y(_14_));
 sg13g2_nand2_1 _23_ (.A(\u_search.u_butterfly.a_re_0[0] ),
    .B(_14_),
    .Y(net1));
 sg13g2_dlygate4sd3_1 hold1 (.A(net1),
    .X(_12_));
 sg13g2_nand2_1 _24_ (.A(\u_search.state[0] ),
    .B(_14_),
    .Y(_13_));
 sg13g2_buf_1 _25_ (.A(\u_search.state[0] ),
    .X(net2));
 sg13g2_buf_2 port_buffer_res_data_1 (.A(net2),
    .X(res_data[1]));
endmodule
