# The reset input of one SCLK register needs 4.5 ns of recovery
# expect: FAIL release qspi_cs_n pin -> qspi_sclk resets   5.63 ns of   5.50 ns at host.qspi.count_TRELLIS_FF_Q_2/LSR
/INSTANCE host.qspi.count_TRELLIS_FF_Q_2)/,/CELLTYPE/s|(SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287)|(SETUPHOLD (negedge LSR) (posedge CLK) (4100:4300:4500)|
