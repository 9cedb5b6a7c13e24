# A clock line in a form that the check does not read
# expect: check_timing: FAIL unparsed line: Info: Max frequency for clock
s/'\$glbnet\$clk_mem': 151.42 MHz (PASS at 125.00 MHz)/'$glbnet$clk_mem': 151.42 MHz/
