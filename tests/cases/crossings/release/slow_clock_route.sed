# CS_N reaches the clock of hold_at_cs late, which the report's own path
# from hold_at_cs does not show
# expect: FAIL release qspi_cs_n pin -> qspi_sclk resets  12.37 ns of   9.71 ns
s|hold_at_cs_TRELLIS_FF_Q/CLK (2238:2394:2550) (2238:2394:2550)|hold_at_cs_TRELLIS_FF_Q/CLK (8620:8810:9000) (8620:8810:9000)|
