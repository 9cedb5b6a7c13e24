# No pad cell carries CS_N
# expect: 0 pad cells for qspi_cs_n
s|qspi_cs_n\\\$tr_io|cs_pin\\$tr_io|g
