(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "pilcomayo_top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "pilcomayo_top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT qspi_sclk\$tr_io/O host.qspi.phase_TRELLIS_FF_Q/CLK (1999:2114:2230) (1999:2114:2230))
        (INTERCONNECT qspi_sclk\$tr_io/O host.qspi.count_TRELLIS_FF_Q_2/CLK (1997:2120:2244) (1997:2120:2244))
        (INTERCONNECT qspi_cs_n\$tr_io/O host.qspi.hold_at_cs_TRELLIS_FF_Q/CLK (2238:2394:2550) (2238:2394:2550))
        (INTERCONNECT qspi_cs_n\$tr_io/O host.qspi.frame_rst_LUT4_Z/D (2174:2400:2626) (2174:2400:2626))
        (INTERCONNECT qspi_cs_n\$tr_io/O host.ctl.cs_sync.stage_TRELLIS_FF_Q/DI (3120:3301:3482) (3120:3301:3482))
        (INTERCONNECT pll_a\$EHXPLLL/CLKOS host.ctl.cs_sync.stage_TRELLIS_FF_Q/CLK (1401:1488:1575) (1401:1488:1575))
        (INTERCONNECT pll_a\$EHXPLLL/CLKOS host.ctl.hold_TRELLIS_FF_Q/CLK (1401:1488:1575) (1401:1488:1575))
        (INTERCONNECT host.ctl.hold_TRELLIS_FF_Q/Q host.qspi.hold_at_cs_TRELLIS_FF_Q/LSR (2655:2810:2966) (2655:2810:2966))
        (INTERCONNECT host.qspi.hold_at_cs_TRELLIS_FF_Q/Q host.qspi.frame_rst_LUT4_Z/C (278:321:364) (278:321:364))
        (INTERCONNECT host.qspi.frame_rst_LUT4_Z/F host.qspi.phase_TRELLIS_FF_Q/LSR (386:409:433) (386:409:433))
        (INTERCONNECT host.qspi.frame_rst_LUT4_Z/F host.qspi.count_TRELLIS_FF_Q_2/LSR (143:136:129) (143:136:129))
        (INTERCONNECT host.qspi.frame_rst_LUT4_Z/F host.qspi.words_TRELLIS_FF_Q_3/CE (1500:1700:1900) (1500:1700:1900))
        (INTERCONNECT qspi_sclk\$tr_io/O host.qspi.words_TRELLIS_FF_Q_3/CLK (1997:2120:2244) (1997:2120:2244))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE qspi_cs_n\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE qspi_sclk\$tr_io)
    )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE pll_a\$EHXPLLL)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE host.qspi.hold_at_cs_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (negedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (negedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (negedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (negedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE host.qspi.frame_rst_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE host.qspi.phase_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE host.qspi.count_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE host.qspi.words_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE host.ctl.cs_sync.stage_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE host.ctl.hold_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
)
