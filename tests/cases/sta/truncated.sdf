(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT count/Q next/A (263:288:313) (263:288:313))
        (INTERCONNECT count/Q copy/M (263:288:313) (263:288:313))
        (INTERCONNECT next/F count/DI (0:0:0) (0:0:0))
        (INTERCONNECT copy/Q sync.first/M (900:1000:1100) (900:1000:1100))
        (INTERCONNECT copy/Q reset_in/B (500:550:600) (500:550:600))
        (INTERCONNECT sync.first/Q sync.second/M (263:288:313) (263:288:313))
        (INTERCONNECT reset_n\$tr_io/O reset_in/A (400:450:500) (400:450:500))
        (INTERCONNECT reset_in/F held/LSR (300:330:360) (300:330:360))
        (INTERCONNECT sync.second/Q held/M (263:288:313) (263:288:313))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE count)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge DI) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE next)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
