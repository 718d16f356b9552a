# ---------------------------------------------------------------------------
# activity.tcl    History macro activity without the port B read enable
# ---------------------------------------------------------------------------

set "::so::activity(clk)" {2.6001e+08 0.499997}
set "::so::activity(g_filter\[0\].u_pfb.u_history.g_512x32.u_macro.A_CLK)" {2.6001e+08 0.499997}
set "::so::activity(g_filter\[0\].u_pfb.u_history.g_512x32.u_macro.A_MEN)" {3630.29 0.354553}
set "::so::activity(g_filter\[0\].u_pfb.u_history.g_512x32.u_macro.A_REN)" {0 0}
set "::so::activity(g_filter\[0\].u_pfb.u_history.g_512x32.u_macro.A_WEN)" {3630.29 0.354553}
set "::so::activity(g_filter\[0\].u_pfb.u_history.g_512x32.u_macro.B_CLK)" {2.6001e+08 0.499997}
set "::so::activity(g_filter\[0\].u_pfb.u_history.g_512x32.u_macro.B_MEN)" {3630.29 0.354553}
set "::so::activity(g_filter\[0\].u_pfb.u_history.g_512x32.u_macro.B_WEN)" {0 0}
