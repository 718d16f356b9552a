// ---------------------------------------------------------------------------
// netlist.v    One history macro for the power estimate case
// ---------------------------------------------------------------------------

module spol (clk);
 input clk;

 RM_IHPSG13_2P_512x32_c2_bm_bist \g_filter[0].u_pfb.u_history.g_512x32.u_macro  (.A_CLK(clk),
    .B_CLK(clk));
endmodule
