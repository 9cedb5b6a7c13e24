# The routed section has no figure for clk_pix
# expect: check_timing: FAIL no routed figure for clk_pix
/'\$glbnet\$clk_pix'/d
