# The framing reset reaches the clock enable of an SCLK register late, so
# the register may miss the first SCLK edge although its reset is released
# expect: FAIL release qspi_cs_n pin -> qspi_sclk inputs  10.39 ns of  10.00 ns at host.qspi.words_TRELLIS_FF_Q_3/CE
s|words_TRELLIS_FF_Q_3/CE (1500:1700:1900) (1500:1700:1900)|words_TRELLIS_FF_Q_3/CE (4500:4700:4900) (4500:4700:4900)|
