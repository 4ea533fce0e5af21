(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT pin_a\$tr_io/O gate_lut/A (1000:1100:1200) (1000:1100:1200))
        (INTERCONNECT gate_lut/F first_ff/DI (100:100:100) (100:100:100))
        (INTERCONNECT pin_a\$tr_io/O second_ff/M (500:600:700) (500:600:700))
        (INTERCONNECT first_ff/Q pin_b\$tr_io/I (2000:2100:2200) (2000:2100:2200))
        (INTERCONNECT second_ff/Q enable_lut/B (300:300:300) (300:300:300))
        (INTERCONNECT enable_lut/F pin_b\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT pin_c\[0\]\$tr_io/O pin_c\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT pin_c\[0\]\$tr_io\$IOL/INFF third_ff/M (800:900:1000) (800:900:1000))
        (INTERCONNECT pin_c\[1\]\$tr_io/O third_ff/DI (1500:1600:1700) (1500:1600:1700))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE pin_a\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE pin_b\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE pin_c\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE pin_c\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE pin_c\[0\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE gate_lut)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (150:170:200) (150:170:200))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE enable_lut)
    (DELAY
      (ABSOLUTE
        (IOPATH B F (150:170:200) (150:170:200))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE first_ff)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (330:360:400) (330:360:400))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE second_ff)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (330:360:400) (330:360:400))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE third_ff)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (330:360:400) (330:360:400))
      )
    )
    )
)
