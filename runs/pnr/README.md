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

## Run 2: area targets met outside the lanes (aborted in routing)

Commit 696cc3b, the same flow with router1 and no floorplan. The DAC units and scenario control had been cut to
their targets, so the image took 81% of the LUTs, but the lanes had not shrunk (about 9,700 COMB each).

```
Info:           MULT18X18D:     150/    156    96%
Info:         TRELLIS_COMB:   67861/  83640    81%
Info: Max frequency for clock            '$glbnet$clk_sample': 144.95 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock               '$glbnet$clk_mem': 71.08 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_solve': 60.70 MHz (FAIL at 90.00 MHz)
```

router1 left 251,318 of 317,257 arcs unrouted after 17 minutes, with the time per 1,000 iterations rising from
2 s to 245 s, and the run was stopped. router1 is the default of this nextpnr, so the flow now asks for router2.

## Run 3: lane at the revised specification, with and without the floorplan (not routed)

Commit 2891fe3 (the RTL of 45c8ed9 and later is the same), synthesized once and placed twice with
`--placer static --router router2 --seed 1`, once with `--pre-place flow/floorplan.py` and once without. The
lane grew with the curvature rows to about 10,400 COMB, and the image to 86% of the LUTs.

```
Info:               DP16KD:     170/    208    81%
Info:           MULT18X18D:     150/    156    96%
Info:           TRELLIS_FF:   56398/  83640    67%
Info:         TRELLIS_COMB:   72276/  83640    86%
```

The placer's estimates after placement are listed in the following table. The floorplan keeps each lane in one
half of the die over two DSP and two EBR row halves.

| Clock | Target MHz | Without floorplan | With floorplan |
|---|---|---|---|
| solve | 90 | 54.51 | 71.15 |
| mem | 100 | 79.88 | 91.65 |
| sample | 150 | 122.87 | 93.28 |
| usb | 60 | 140.23 | 168.44 |

The floorplan helps the solve and mem clocks and hurts the sample clock, whose 48 input registers sit on the
left edge inside the regions of lanes 0, 2 and 4. router2 did not converge on either placement. With the
floorplan the overused wires went from 130,131 in iteration 1 to 63,779 in iteration 7 and back up to 75,074
in iteration 10, about 2.5 minutes an iteration, and without it they stayed near 86,000. Both runs were stopped.

The cause of both failures is the lane's area, about twice the estimate of 5,000 LUT4 per lane, which leaves no
routing room at 86% of the LUTs. No run has routed the whole image, so no routed Fmax, critical path or hold
result exists yet. The next steps are to shrink the lane (its sequencer hint logic, row search and shared
monitor unit are the largest parts) and to keep the sampler out of the lane regions.

The placement of run 3 with the floorplan was written by a placement-only run of the same netlist and settings
(`--no-route --timing-allow-fail --write`, a diagnostic run whose estimates matched the first one to the
hundredth of a MHz). `runs/pnr/placement_run3.png` shows it, drawn by `tools/placement_png.py`, one pixel block
per tile. The legend numbers are lanes 0, 2, 1, 3, 4 and 5 (0 to 5), scenario control (6), DAC units (7), samplers (8),
host bridge (9), clocks and resets (10), output crossing (11), step counters (12) and the solve register
decoder (13). The sampler (8) is pressed between lanes 0, 2 and 4 and the centre, far from its pins on the left
edge, which explains its lower estimate.
