# A constrained clock that the check does not know
# expect: check_timing: FAIL unknown clock '$glbnet$clk_spare'
/'\$glbnet\$clk_pix'/a\
Info: Max frequency for clock               '$glbnet$clk_spare': 48.12 MHz (FAIL at 50.00 MHz)
