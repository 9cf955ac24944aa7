module tiny (clk,
    in0,
    out0);
 input clk;
 input in0;
 output out0;

 wire clk_root;
 wire clk_leaf;
 wire dout0;
 wire fan_out;
 wire n101;
 wire n102;
 wire ref_q;
 wire cur_d;
 wire cur_q;
 wire tie_lo;

 RM_IHPSG13_2P_1024x32_c2_bm_bist \u_window_path.u_ref_store.g_bank[0].u_sram.u_macro  (.A_CLK(clk_leaf),
    .B_CLK(clk_leaf),
    .A_DLY(tie_lo),
    .B_DOUT({_NC1,
    dout0}));
 sg13g2_tielo \u_window_path.u_ref_store.g_bank[0].u_sram.u_macro_10  (.L_LO(tie_lo));
 sg13g2_sdfrbpq_1 \u_window_path.u_ref_store.word_q[0]$_DFF_PN0_  (.CLK(clk_leaf),
    .D(fan_out),
    .Q(ref_q));
 sg13g2_sdfrbpq_1 \u_window_path.u_sad.acc_q[0]$_DFF_PN0_  (.CLK(clk_leaf),
    .D(n101));
 sg13g2_sdfrbpq_1 \u_cur_in.count_q[0]$_DFFE_PN0P_  (.CLK(clk_leaf),
    .D(cur_d),
    .Q(cur_q));
 sg13g2_nand2_1 _101_ (.A(n102),
    .B(fan_out),
    .Y(n101));
 sg13g2_inv_1 _102_ (.A(ref_q),
    .Y(n102));
 sg13g2_buf_1 fanout3 (.A(dout0),
    .X(fan_out));
 sg13g2_dlygate4sd3_1 hold7 (.A(in0),
    .X(cur_d));
 sg13g2_buf_16 clkbuf_0_clk (.A(clk),
    .X(clk_root));
 sg13g2_buf_16 clkbuf_leaf_0_clk (.A(clk_root),
    .X(clk_leaf));
 sg13g2_inv_1 clkload0 (.A(clk_root));
 sg13g2_buf_1 output2 (.A(cur_q),
    .X(out0));
 sg13g2_antennanp ANTENNA_1 (.A(fan_out));
endmodule
