# The direct CS_N net to the reset gate is late while hold_at_cs is early
# expect: path  9.50 ns route qspi_cs_n$tr_io/O -> host.qspi.frame_rst_LUT4_Z/D
s|frame_rst_LUT4_Z/D (2174:2400:2626) (2174:2400:2626)|frame_rst_LUT4_Z/D (9100:9300:9500) (9100:9300:9500)|
