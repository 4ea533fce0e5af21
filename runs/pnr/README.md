# Full place and route

## Run 1: first whole image (aborted in routing)

The first whole image was synthesized from the tree of commit 5a36bee with lane RTL that was not yet
committed (the version timed at 97 MHz out of context), using `synth_ecp5 -nowidelut`, and placed with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --seed 1` against
`constraints/grassbird.lpf`. It was stopped in routing after 31 minutes, with 231,124 of 350,856 arcs still
unrouted and falling by about 800 arcs a minute.

The design filled the device, which is the cause of both the slow routing and the low placement estimates.

```
Info:               DP16KD:     168/    208    80%
Info:           MULT18X18D:     154/    156    98%
Info:           TRELLIS_FF:   54114/  83640    64%
Info:         TRELLIS_COMB:   78819/  83640    94%
Info: SA placement time 1115.55s
Info: Max frequency for clock            '$glbnet$clk_sample': 112.87 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock               '$glbnet$clk_mem': 70.77 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_solve': 57.69 MHz (FAIL at 90.00 MHz)
```

The six lanes took about 9,900 LUT4 equivalents each against an estimate of 5,000, the DAC units 6,800
against 3,600 and scenario control 4,400 against 2,500. The fix taken is an area target per unit (lane at most
7,500, DAC units at most 3,000, scenario control at most 2,500), which brings the image to about two thirds of
the device before the next run.
