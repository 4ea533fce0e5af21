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
hundredth of a MHz). Its picture, drawn by `tools/placement_png.py` with one pixel block per tile, was replaced
by the picture of run 6, which shows the same floorplan. In run 3 the sampler is pressed between lanes 0, 2 and 4 and the centre, far from its pins on the left
edge, which explains its lower estimate.

## Run 4: run 3 routed longer (stopped)

The run-3 netlist and floorplan were routed again with `--timing-allow-fail` to see whether router2 converges
when it is given time, once with its default weights and once with `--router2-alt-weights`. The default weights
went from 90,825 overused wires in iteration 2 to 62,958 in iteration 4 and back up to 88,993 in iteration 12.
The alternate weights fell more slowly and settled near 52,000 (85,066 in iteration 1, 56,982 in iteration 8,
51,480 in iteration 20, 52,111 in iteration 24, about 2.5 minutes an iteration). Both runs were stopped.

## Run 5: smaller lanes, floorplan variants (not routed)

The netlist of commit 6a079dd, with the lane register port in distributed memory, took 66,644 of the 83,640
TRELLIS_COMB (79%), 54,118 TRELLIS_FF, 170 DP16KD and 150 MULT18X18D after pack.

| Variant | Placer | Result |
|---|---|---|
| samplers in a region by their pins, left lanes from column 13 | static | strict legalisation unfinished after 32 minutes, stopped |
| left lanes from column 13, samplers free | static | strict legalisation unfinished after 35 minutes, stopped |
| no floorplan | static | placed; router2 72,969 overused wires in iteration 3, 66,907 in iteration 5, stopped |
| no floorplan | HeAP, `--placer-heap-beta 0.75` | placed; router2 135,625 and 108,609 in iterations 1 and 2, stopped |

Placement estimates without the floorplan were 65.57 MHz (solve), 121.71 MHz (sample), 81.14 MHz (mem) and
175.50 MHz (usb). The floorplan of commit 2d7667f (left lanes from column 13) never completed a placement, so
the floorplan went back to the lane halves of run 3 (commit 76fd203).

A run with `--router2-heatmap` on the same placement gave the congestion of iteration 2 by net and by tile.
Of 220,604 overused wire uses, 31% are on the lanes' multiply-accumulate nets (multiplier operands, products,
coefficient words and row sums), 53% on other lane nets (register-port data, hints, quad read-port selects and
sums, operand bypass) and 16% on the other units. By tile the overuse sits in rows 21 to 36, around the DSP row
at y = 34 and the block RAM row at y = 22, in the centre of the die. The cause is the density of the lanes'
multiplier and block RAM interfaces: 150 of 156 multipliers and 170 of 208 block RAMs are used, and each
multiplier is fed and drained through fabric registers (coefficient, operands, product), so every multiplier
brings about 110 fabric nets into its DSP row.

## Run 6: lanes after the area work (not routed)

The netlist of commit d069160 (the lane of 8,677 COMB, with the sequencer change that commit eb42d8d later
reverted) took 62,043 of the 83,640 TRELLIS_COMB (74%), 52,253 TRELLIS_FF, 170 DP16KD and 150 MULT18X18D after
pack. It was placed with `--placer static --seed 1` and routed with router2 and `--timing-allow-fail`, once
without a floorplan (as `make route-once FLOW_FLOORPLAN=`) and once with the lane halves of `flow/floorplan.py`
(as `make route-once`). The overused wires by router2 iteration are listed in the following table.

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| No floorplan | 117,036 | 81,894 | 65,809 | 60,064 | 58,418 | 60,270 | | | | | | |
| Lane halves | 107,547 | 71,579 | 51,678 | 40,188 | 34,149 | 31,182 | 29,160 | 29,220 | 30,125 | 31,142 | 31,904 | 33,844 |

The placement estimates are listed in the following table against run 3.

| Clock | Target MHz | Run 3, lane halves | No floorplan | Lane halves |
|---|---|---|---|---|
| solve | 90 | 71.15 | 57.03 | 79.11 |
| mem | 100 | 91.65 | 70.16 | 88.28 |
| sample | 150 | 93.28 | 129.13 | 93.19 |
| usb | 60 | 168.44 | 142.63 | 185.91 |

The lane halves cut the overuse to about half of the unplanned placement, but router2 turned back up after
iteration 7 in this run too, and both runs were stopped. The same placement was then routed with
`--router2-alt-weights`, which fell steadily but slowly: 69,159 overused wires in iteration 1, 33,285 in
iteration 9, 27,571 in iteration 18 and 24,734 in iteration 29, about 300 fewer an iteration at about one minute
an iteration. It was stopped there, at the end of the session, still falling. A placement picture of this run (`placement_run6.png`, since replaced by that of run 7) showed the placement with
the lane halves, from a placement-only run of the same netlist and settings (`--no-route --write`, estimates
identical to the routed run), drawn by `tools/placement_png.py`. The legend numbers are lanes 1, 2, 0, 4, 3 and 5
(0 to 5), scenario control (6), DAC units (7), samplers (8), host bridge (9), clocks and resets (10), output
crossing (11), step counters (12) and the solve register decoder (13).

No run has routed the whole image, so no routed Fmax, critical path, hold result or bitstream exists. At 74% of
the LUTs the congestion of run 5 remains: the DSP and block RAM rows carry about 110 fabric nets for every
multiplier. The next steps are the multipliers' own input and output registers and the block RAMs' output
registers in place of the fabric registers around them (one hop less on every operand, coefficient and product
net), and a coefficient readback that does not tap all 24 coefficient memories of a lane.

## Run 7: product registers in the DSP blocks, routed by router1

Two netlists were placed with the lane halves of `flow/floorplan.py` and `--placer static`, and routed with
`--timing-allow-fail` as `make route-once`. The first (commit 8635151) registered both multiplier operands and
the product inside every MULT18X18D, the second (commit b5bd0e4, the lane of this tree) only the product. The
utilization after pack is listed in the following table against run 6.

| Netlist | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| run 6, commit d069160 | 62,043 (74%) | 52,253 | 170 | 150 |
| operands and product in the DSP, commit 8635151 | 62,100 (74%) | 42,101 | 170 | 150 |
| product in the DSP, commit b5bd0e4 | 61,917 (74%) | 47,069 | 170 | 150 |

The overused wires of router2 with `--router2-alt-weights` are listed by iteration in the following table.
Without timing-driven placement and routing (`--no-tmdriv`) the same netlist placed with 3.6% less wire
(621,975 against 645,451).

| Netlist, setting | It. 1 | It. 5 | It. 10 | It. 20 | It. 30 | Lowest | Stopped |
|---|---|---|---|---|---|---|---|
| run 6 tree (commit 8ed5fb4), seed 2 | -- | -- | 29,855 | -- | 24,002 (it. 29) | 23,812 (it. 35) | it. 36 |
| commit 8635151, seed 1 | 65,066 | 34,658 | 28,261 | 22,376 | 21,710 | 20,802 (it. 27) | it. 45, 21,610 |
| commit b5bd0e4, seed 1 | 64,554 | 36,571 | 26,269 | 21,557 | 20,976 | 19,562 (it. 40) | it. 42, 20,217 |
| commit b5bd0e4, seed 1, `--no-tmdriv` | 62,259 | 29,892 | 23,303 | 19,485 | 17,874 | 17,578 (it. 31) | it. 38, 18,252 |

The DSP registers lowered the overuse at a given iteration by about a tenth, and router2 still settles near
20,000 overused wires with timing-driven routing and near 18,000 without. A heatmap of iterations 1 to 3 (`--router2-heatmap`, commit
b5bd0e4) shows a global shortage rather than a hot spot. The overuse is spread over every column of the die,
about 1.5 to 2 times denser in the columns 43 to 61 next to the boundary of the lane halves, where the shared
units sit. By net at iteration 3 it is 48% other lane nets (sequencer 10%, monitor 8%), 30% lane
multiply-accumulate nets (row sums 6%, products 5%, coefficients 7%), 9% DAC units (the 24-source select of each
unit), 4% scenario control and 2.5% samplers.

The netlist of commit b5bd0e4 was then routed with router1, nextpnr's default router for the ECP5, on seeds 1
and 2, with and without timing-driven placement. Seed 2 with timing-driven placement completed the routing in
10,208 s (2 h 50 min) of router1 after 13 minutes of annealing refinement, as `make route-once` now runs it
(`FLOW_SEED=2`, `FLOW_ROUTER=router1`). Router1's queue of unrouted arcs fell slowly and unevenly: 215,905 of
289,940 after the first pass, 73,418 after 538,000 iterations, 3,448 after 1,008,000, and zero after about
1,045,000. Seed 1 completed later, in 12,186 s (3 h 23 min) of router1, with the figures in the second
table below. Seed 1 without timing-driven placement was still routing when this record was written.

```
Info: Routing complete.
Info: Router1 time 10208.42s
Warning: Max frequency for clock            '$glbnet$clk_sample': 139.55 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 189.72 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_mem': 117.01 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_solve': 100.18 MHz (PASS at 90.00 MHz)
```

The routed figures of every clock, from `tools/timing_report.py` on the routed report, are listed in the following
table against the placement estimates of the same run.

| Clock | Target MHz | Placement estimate | Routed Fmax | Slack ns | Result |
|---|---|---|---|---|---|
| solve | 90 | 75.19 | 100.18 | 1.129 | pass |
| mem | 100 | 92.43 | 117.01 | 1.454 | pass |
| sample | 150 | 119.57 | 139.55 | -0.500 | FAIL |
| usb | 60 | 171.38 | 189.72 | 11.395 | pass |

The routed figures of seed 1 (`make route-once FLOW_SEED=1`) are listed in the following table. The sample
clock fails there on the same kind of path, from the gate-input registers at column 9 to a record former at
column 51 (7.478 ns, 5.9 ns of it routing).

| Clock | Target MHz | Seed 1 Fmax | Slack ns | Result |
|---|---|---|---|---|
| solve | 90 | 95.16 | 0.602 | pass |
| mem | 100 | 117.87 | 1.516 | pass |
| sample | 150 | 133.73 | -0.812 | FAIL |
| usb | 60 | 186.19 | 11.295 | pass |

On seed 2 every clock crossing is at most 2.91 ns against its limit of one period of the faster clock (3.35 ns
on seed 1), and nextpnr printed no hold violation on either seed. The bitstream packed (`ecppack --compress`, 1,780,165 bytes). The worst path of each clock is
listed below.

```
clk_sample -> clk_sample: 7.166 ns (1.582 logic, 5.584 routing, 13 steps)
  from sampler.gate_second_TRELLIS_FF_Q_12 (4,21) Q
  to   sampler.lanes[1].lane_records.record_word_TRELLIS_FF_Q_1 (52,39) LSR
clk_solve -> clk_solve: 9.982 ns (1.475 logic, 8.507 routing, 15 steps)
  from bridge.bridge.request_crossing.dst_rst_n_TRELLIS_FF_Q (53,19) Q
  to   lanes[5].solver.sequencer.interp_count_TRELLIS_FF_Q (112,91) DI
clk_mem -> clk_mem: 8.546 ns (1.395 logic, 7.151 routing, 13 steps)
  from timing.mem_live_LUT4_B_Z_LUT4_Z_1_C_TRELLIS_FF_Q (60,45) Q
  to   dac_data[2]$tr_io$IOL (126,11) TXDATA0
usb_clk -> usb_clk: 5.271 ns (4.263 logic, 1.008 routing, 3 steps)
  from bridge.reply_fifo.storage.0.0 (69,22) DOB6
  to   bridge.pins.data_out_TRELLIS_FF_Q_5 (65,16) M
```

The sample clock fails on a path from the gate-input registers at the left edge (column 4) to the record
former of a sampler lane placed in the centre of the die (column 52), 5.6 ns of it routing. The record formers
sit next to the lanes they feed, so the gate words cross half the die inside one 6.67 ns period. A register stage
on the gate words beside the record formers, or a region for the sampler lanes by the gate banks, is the fix to
try. The solve clock's worst path is the reset of the request crossing, fanned out to every lane.

`runs/pnr/placement_run7.png` shows this placement, drawn by `tools/placement_png.py` from the routed netlist.
The legend numbers are lanes 2, 3, 4, 1, 0 and 5 (0 to 5), DAC units (6), scenario control (7), samplers (8),
host bridge (9), clocks and resets (10), output crossing (11), step timing (12) and the solve register decoder
(13).

Not run: seeds 3 and 4, the signoff runs without `--timing-allow-fail`, a simulation of the routed netlist,
and any check of the bitstream on hardware.

## Run 9: timing fixes of run 7, router1 on seed 2 (stopped before the end)

The sampler's transport stage per lane, the per-lane solve reset copies and the DAC units reading the held
snapshot (commit ef47ba9, present units, no capture, SDRAM, monitors or flash) were routed with
`make -f flow/flow.mk route-once FLOW_SEED=2 FLOW_THREADS=3` on a fresh build folder. The placer's estimates and
the router's progress are listed in the following table, with run 7 on the same seed for comparison.

| Run | COMB | HPWL after legalisation | solve | sample | mem | usb | Overused wires at 7,455 s | End |
|---|---|---|---|---|---|---|---|---|
| 7 (b5bd0e4, estimates from 0175069) | 61,917 | -- | 75.19 | 119.57 | 92.43 | 171.38 | 13,439 at 7,405 s | routed in 10,208 s |
| 9 (ef47ba9) | 61,649 | 693,043 | 69.07 | 109.73 | 93.45 | 155.45 | 1,543 | 342 overused wires at 10,845 s, stopped |

The estimates are the placer's, in MHz, and in run 7 the 119.57 MHz sample estimate routed at 139.55 MHz, so they
do not judge the fixes. Run 9 cleared its overuse sooner than run 7 (1,543 wires at 7,455 s against 13,439 at
7,405 s), but its last 15,000 iterations each took up to 0.4 s and left 340 to 420 wires overused, and the run was
stopped at the end of the working session, so no routed Fmax, crossing delay or hold figure exists for the fixes.
The routed figures of run 7 remain the last ones.

## Run 10: every unit, router1 on seed 1 (stopped before the end)

The image with capture, the SDRAM controller, the monitors and the flash access (RTL of commit 51d9d7b, which
the final tree differs from only in the lane's quantity tail through a halt) packs at 70,427 of 83,640 COMB
(84%), 53,665 FF, 180 of 208 EBR and 150 of 156 MULT18, and was routed with
`make -f flow/flow.mk route-once FLOW_SEED=1 FLOW_THREADS=3`. The placer estimated solve 66.34, sample 123.21,
mem 84.62 and usb 177.71 MHz, with an HPWL of 822,752 after legalisation (19% above run 9). The router had 66,935
wires overused after 1,167,000 iterations and 8,779 s (2 h 26 min), where run 9 had 342 after 991,000, so the image at 84%
fill routes far more slowly than at 74%, and it was stopped at the end of the working session. The placement
picture of this run needs the routed netlist and was not drawn.

The first pack of this image failed twice on pad registers that yosys had merged with fabric flops of the same
function: the SDRAM chip select, whose input was constant after reset, with the flash clock's tristate and a
capture register, and the trigger pins with the monitors' own trigger register. The chip select now takes the
command inhibit through the power-up wait, and the trigger pins leave from fabric registers.

Not run: seeds other than 2 (run 9) and 1 (run 10), the signoff runs, and any routed figure of either image.

## Run 11: every unit, four placements routed side by side (stopped before the end)

The netlist of commit 3c2b0ad (70,405 of 83,640 COMB, 84%, 53,665 FF, 180 DP16KD, 150 MULT18X18D) was routed
with `make -f flow/flow.mk route-once FLOW_THREADS=2` in six variants at once. The heap placer (`FLOW_PLACER=heap`,
with and without `--placer-heap-beta 0.7`) found no legal place for a carry cell after 10,001 attempts and
stopped, so at this fill only the static placer places the image. The other four placed and reached router1,
with the figures in the following table (router progress read from each `pnr.log` at commit 60f2241).

| Variant | HPWL after legalisation | solve | sample | mem | usb | Arcs left, router time |
|---|---|---|---|---|---|---|
| seed 1 | 851,834 | 62.93 | 120.45 | 85.11 | 173.46 | 39,330 at 9,931 s |
| seed 2 | 826,345 | 61.79 | 101.50 | 90.20 | 156.96 | 27,996 at 9,808 s |
| seed 3 | 825,671 | 57.88 | 116.96 | 92.79 | 173.88 | 23,773 at 9,855 s |
| seed 1, `--no-tmdriv` | 766,067 | 50.07 | 97.22 | 89.81 | 111.42 | 18,389 at 10,240 s |

The clock figures are the placer's estimates in MHz. The queue of every variant fell by 2,000 to 3,000 arcs per
1,000 s in its last hour, so none would have finished inside the working session, and all were stopped at its
end. Without timing-driven placement the wire is 10% shorter and the queue the shortest, at the cost of the
estimates. Run 10, run 11's three static seeds and its untimed variant are the attempts so far to route the
image at 84% fill in one session. The cause is the fill (run 9 at 74% reached 342 overused wires in 10,845 s),
so the remedy is area in the lanes (8,661 COMB per lane against the estimate of 5,000), not router settings.

Not run: any routed figure, hold check or placement picture of the image with every unit.

## Run 12: every unit after the area work, router1 on seeds 1 and 2 (stopped before the end)

The lanes, the DAC units, capture and the monitors were cut in area without a change of behaviour, and the
netlist routed here merges the branch heads 0580f0c (sequencer), 8a02a74 (lane datapath), 29ded63 (DAC units),
b6f399f (netlist simulation with the three-pair sampler loop) and a314101 (capture and monitors before their
step-record and reset changes). It packs at 66,586 of 83,640 COMB (79.6%), 53,289 FF, 185 DP16KD and 150
MULT18X18D, against 70,405 (84%) in run 11. The final tree of this work packs at 66,416 COMB (commit 0cb012c) and
was not routed. Three variants were run side by side with
`make -f flow/flow.mk route-once FLOW_THREADS=2` (`FLOW_SEED=1`, `FLOW_SEED=2`, and `FLOW_SEED=1` with
`FLOW_ROUTE_OPTS=--no-tmdriv FLOW_ROUTE_TAG=_notmdriv`). Their figures are listed in the following table.

| Variant | HPWL after legalisation | solve | sample | mem | usb | Arcs left, router time |
|---|---|---|---|---|---|---|
| seed 1 | 830,504 | 54.82 | 114.47 | 84.18 | 185.15 | 134,249 at 6,294 s |
| seed 2 | 806,662 | 67.65 | 101.50 | 89.81 | 136.97 | 99,050 at 6,125 s |
| seed 1, `--no-tmdriv` | 773,148 | 58.59 | 107.02 | 81.21 | 86.62 | 79,701 at 7,417 s |

The clock figures are the placer's estimates in MHz. At 4.6 points less fill the wire fell by only 2 to 3% from
run 11 (830,504 against 851,834 on seed 1). The queues fell by about 4,600 to 8,600 arcs per 1,000 s over the last readings.
Run 11's queues were read only at about 10,000 s, so the two runs cannot be compared at equal router time, and
none of the three variants was near the end of router1 when it was stopped. The runs were stopped at the end of the working session,
after 6,100 to 7,400 s of router1, with 79,701 to 134,249 arcs left.

Not run: any routed figure, hold check or placement picture of the image with every unit, and a route of the
final tree.

## Run 13: every unit, seven variants in one session (stopped before the end)

The netlist of commit 896bdf2 (RTL of f89a09e, every unit after the area work) packs at 66,416 of 83,640 COMB
(79%), 53,401 FF, 187 DP16KD and 150 MULT18X18D. Seven variants were started side by side in the first minutes
of the session with `make -f flow/flow.mk route-once FLOW_THREADS=2` (seed 4 with one thread), on seeds 1 to 3
and on seeds 1 to 4 with `FLOW_ROUTE_OPTS=--no-tmdriv FLOW_ROUTE_TAG=nt`. Their figures are listed in the
following table.

| Variant | HPWL after legalisation | solve | sample | mem | usb | Arcs left, router time |
|---|---|---|---|---|---|---|
| seed 1 | 822,192 | 75.83 | 107.60 | 65.65 | 161.68 | 51,285 at 14,047 s |
| seed 2 | 808,220 | 72.85 | 101.57 | 80.37 | 129.89 | 235,821 at 5,116 s, stopped early |
| seed 3 | 839,708 | 60.34 | 111.31 | 85.48 | 134.68 | 73,852 at 13,998 s |
| seed 1, `--no-tmdriv` | 761,885 | 59.96 | 103.46 | 58.29 | 104.20 | 217,251 at 4,497 s, stopped early |
| seed 2, `--no-tmdriv` | 766,682 | 57.64 | 97.22 | 64.52 | 124.88 | 57,086 at 14,545 s |
| seed 3, `--no-tmdriv` | 769,181 | 56.16 | 110.55 | 68.94 | 103.53 | 73,029 at 14,618 s |
| seed 4, `--no-tmdriv` | 760,819 | 58.02 | 100.31 | 78.00 | 119.33 | 46,397 at 13,790 s |

The clock figures are the placer's estimates in MHz, and the HPWL is the last one the log prints. Router1 had
318,592 arcs to route. Two variants were stopped after about 1 h 30 min of routing to free their cores: seed 1
without timing-driven placement had spent over 40 minutes on one batch of 1,000 iterations, and seed 2 had more
than twice as many arcs left as the others. The queues of the rest fell by a tenth to a sixth every 30 minutes over the last two hours
(seed 1: 94,433 at 6,131 s, 79,322 at 7,942 s, 70,988 at 9,730 s, 54,962 at 13,322 s and 51,285 at 14,047 s), so at those rates none
of them would have finished in the session. The five were stopped after about 3 h 50 min of routing, with 46,397 to 73,852 arcs left, so that the session could end between runs.

`runs/pnr/placement_run13.png` shows the placement of seed 1, drawn by `tools/placement_png.py` from the placed
netlist. The legend numbers are lanes 0, 1, 5, 3, 4 and 2 (0 to 5), scenario control (6), monitors (7), samplers
(8), DAC units (9), capture (10), quantity snapshot (11), host bridge (12), output crossing (13) and clocks and
resets (14).

### Where the wires run short

The placement of seed 1 (the same placement as the seed 1 route, HPWL 822,192) was routed again with router2 for
its congestion maps (`make congestion`, which places seed 1, draws the placement picture, byte for byte the committed one, and sums the
third router2 iteration with `tools/congestion_summary.py`). On the tree of commit 0387a2b, with the same
placement, it took 64 min 52 s from an empty build folder, synthesis included. Router2 left 120,284, 79,937 and
61,197 wires overused after iterations 1 to 3. The overuse of iteration 3 by unit is listed in the following
table, with the six lanes added together.

| Unit | Overuse | Share |
|---|---|---|
| lane nets at the solver level (reads, requests, snapshot, topology, products) | 39,385 | 29.2% |
| lane multiply-accumulate (`solver.mac`) | 33,549 | 24.9% |
| lane sequencer | 12,073 | 8.9% |
| lane monitor unit | 7,195 | 5.3% |
| scenario control source generator | 4,284 | 3.2% |
| monitors (interlock and triggers) | 2,416 | 1.8% |
| every other unit | 35,998 | 26.7% |

The lanes hold 71% of the overuse. Within the multiply-accumulate unit the quad nets, sums, coefficients and
products take most of it. The die has its multipliers in three rows (10, 34 and 58) and its block RAMs in four
(22, 46, 70 and 82), and the placer kept each lane's 24 multipliers on one row but put the 24 coefficient RAMs
of lanes 2 and 3 on rows 46 and 70 (11 and 13, 14 and 10) and those of lanes 4 and 5 on row 82, 24 rows above
their multipliers. Lanes 0 and 1, whose RAMs and multipliers sit 12 rows apart, have the least mac overuse
(3,993 and 5,223, against 5,719 to 6,397 for lanes 2 to 5). The rows 23 to 46 and 47 to 70, where the lane bands overlap, hold 59% of the
overuse by tile.

A floorplan that also keeps each lane's multiply-accumulate unit between its multiplier row and the RAM row above
it (`FLOORPLAN_MAC_ROWS=1`, rows 4 to 24, 28 to 48 and 52 to 72) was placed on seed 1 and stayed in strict
legalisation for over 20 minutes, and it was stopped. The RAM rows hold 27 sites left of column 64 and 25 right
of it, and a lane needs 24 coefficient RAMs and 3 others. With the mac regions, lanes 1 and 3 have 2 spare sites
between them in their bands for 6 RAMs, so the regions cannot be legalised as drawn. The next floorplan must give
each right-hand lane a RAM row of its own with room for all 27 of its RAMs, or let the three other RAMs leave the
lane's band.

Not run: any routed figure of the image with every unit, a route of the commits after 896bdf2 (their only RTL change is
testbench code inside a synthesis guard), and a route with a corrected mac floorplan.

## Run 14: the mac-row floorplan on every unit, and every unit with five lanes

The netlist of commit 896bdf2 (66,416 COMB, 79%) was placed again with the multiply-accumulate units in their
own rows (`FLOORPLAN_MAC_ROWS=1`, commit a32734d): each lane's mac in the rows from its DSP row to the next EBR
row (4 to 24, 28 to 48 and 52 to 72), the halves split after column 61 so that each side of a row holds 26 block
RAMs and 26 multipliers, and the snapshot and topology RAMs free within the lane's half. The netlist that
synthesis makes at commit 4195103 has the same cells and connections, and differs only in `src` attributes. The
variants were run side by side as the `route-once` command line with `--threads 2`, and two of them with the
lane bands widened (`FLOORPLAN_BANDS=wide`, bands of 56 to 64 rows) or opened to the whole half
(`FLOORPLAN_BANDS=half`). Their figures are listed in the following table against run 13.

| Variant | HPWL | solve | sample | mem | usb | Arcs left at 3,600 s | at 7,200 s | Last |
|---|---|---|---|---|---|---|---|---|
| run 13, seed 1 | 822,192 | 75.83 | 107.60 | 65.65 | 161.68 | 118,066 | 84,368 | 51,285 at 14,047 s |
| run 13, seed 2 `--no-tmdriv` | 766,682 | 57.64 | 97.22 | 64.52 | 124.88 | 113,920 | 81,869 | 57,086 at 14,545 s |
| run 13, seed 4 `--no-tmdriv` | 760,819 | 58.02 | 100.31 | 78.00 | 119.33 | 103,213 | 77,122 | 46,397 at 13,790 s |
| mac rows, seed 1 | 802,394 | 73.18 | 96.64 | 64.11 | 119.69 | 147,429 | 114,038 | 111,344 at 11,037 s |
| mac rows, seed 2 | 822,775 | 71.56 | 104.12 | 69.73 | 102.10 | 154,911 | 131,004 | 120,536 at 8,956 s |
| mac rows, seed 3 | 809,377 | 72.20 | 88.67 | 64.11 | 191.75 | 162,908 | 128,830 | 129,922 at 8,020 s |
| mac rows, seed 1 `--no-tmdriv` | 757,383 | 58.63 | 91.23 | 58.65 | 102.24 | 107,305 | 81,204 | 49,022 at 17,302 s |
| mac rows, wide bands, seed 1 | 818,407 | 61.70 | 102.16 | 73.12 | 90.52 | 124,062 | 96,729 | 55,379 at 15,571 s |
| mac rows, whole halves, seed 1 | 803,492 | 67.99 | 101.50 | 79.61 | 121.26 | 144,801 | 111,692 | 101,466 at 9,943 s |

The HPWL is the last one the placer prints and the clocks are its estimates in MHz. The mac rows legalise the
static placement with less wire (745,753 to 775,280 after the first legalisation against 834,969 to 847,493),
but the annealing ends within 4% of run 13, and router1 clears its queue no faster. On seed 1 the queue stalled
near 111,000 arcs, with batches of 1,000 iterations taking up to 844 s, where run 13 had 66,692 at 10,800 s.
Without timing-driven placement it kept pace with run 13's best seeds and no more. Router2 on the same
placement (seed 1 without timing-driven placement, four threads) left 118,208, 76,265, 56,203, 47,013, 43,272 and
42,526 wires overused after iterations 1 to 6 and then rose to 50,372 by iteration 9, against 120,284 to 47,199
in the first six iterations of run 13's congestion map, so it settles about a tenth lower and does not converge.
The mac rows therefore stay an option, not the default (commit ee5d10d).

Synthesis without `-nowidelut` was tried on the same RTL (commit 4195103) to see whether the PFU multiplexers
lower the fill. It packed at 66,147 COMB against 66,416, with 3,972 PFUMX and 51 L6MUX21, so it gains 0.4% and
was not adopted.

### Every unit with five lanes

Because the image with six lanes does not route within a session, `make route-standin` (commit 6ec9937) builds
every unit with five lanes from a generated top level (`tools/standin_top.py`, which sets `LANES` to 5 and feeds
the DAC units zero for the four values of the lane left out), places it with the mac rows and routes it with
router1 on seed 1, as `make route-once` does. It packs at 56,813 COMB (67%), 45,567 FF, 159 DP16KD and 126
MULT18X18D. Router1 had 272,913 arcs to route.

Router1 completed the route in 10,551 s (2 h 56 min) after 892,684 iterations, with no hold violation in the
log, and ecppack wrote the bitstream. The timing table of the run (`tools/timing_report.py --paths`) is listed
below.

```
Clock                    Target MHz   Fmax MHz  Slack ns  Result
clk_mem                      100.00      83.40    -1.990  FAIL
clk_sample                   150.01     115.51    -1.991  FAIL
clk_solve                     90.00      95.38     0.627  pass
usb_clk                       60.00     153.19    10.138  pass
```

Every clock crossing is within its limit (the longest, mem to usb, 6.688 ns of 10). The worst paths are
these:

- mem, 11.990 ns: from the host bridge's USB clock monitor (`bridge.monitor.heartbeat_mem`, tile 115,72) to the
  write-side synchronizer of the request FIFO (tile 77,15), 11.055 ns of it routing across the die.
- sample, 8.657 ns: from a gate sampler's transport stage (tile 5,20) to its record former (tile 56,76), the
  path of known issue 1, which the transport stage was meant to shorten.
- solve, 10.484 ns: from the solve decoder's unit address to the interlock access of the monitors, 25 steps.

Capture, the SDRAM controller and the flash access are on no clock's worst path, so in this placement they do
not limit a clock, and the solve path that ends in the monitors' register access passes with 0.627 ns. Only the
worst path of each clock was read, so other mem paths of these units may also miss 100 MHz. The stand-in tells nothing of the lane's own paths
with six lanes, and its mem and sample paths depend on where the placer puts the shared units, which six lanes
will move. `runs/pnr/placement_run14_standin.png` shows its placement. The same stand-in without
timing-driven placement (`FLOW_ROUTE_TAG=nt FLOW_ROUTE_OPTS=--no-tmdriv`) still had 50 arcs left after 8,901 s
and was stopped.

Not run: a route of the image with six lanes to the end, the signoff runs, the stand-in on other seeds, and any
fix of the mem and sample paths above.

## Synthesis crash on a reset used both ways (commits 1e7ab1e to 65b8d23)

Where a register's asynchronous reset net was also used as its synchronous clear (commit 1e7ab1e), yosys crashed
in `opt_clean` during `synth_ecp5` of the whole image, with a segmentation fault or a double free, in each of six
runs on trees holding that commit. One pack of commit 51447c9 on its own branch did complete, so the crash is not
certain on every run. Commit 65b8d23 restored the asynchronous resets, and the image of that commit synthesizes
and packs (66,062 COMB). Verilator's `SYNCASYNCNET` warning, which the whole-design lint treats as an error,
flags the pattern. The area that the restored resets returned is in `runs/ooc/capture.md` and
`runs/ooc/monitor.md`.

Not traced: the cause inside yosys. Not investigated: the synthesized LUT count of the whole image, which varied
between two runs of nearly the same RTL (47,221 and 47,533 LUT4).

## Run 15: the mem and sample paths of the stand-in, with and without the sampler fronts

Run 14's two failing paths of the stand-in had these causes, read from its routed netlist:

- mem, 11.99 ns: `link_up` of the USB clock monitor also drives the status pin and the system registers,
  and the monitor sat at tile 115,72. It fed the frame parser's enables through three LUTs, one of them at
  83,75 with the inter-byte timeout compare, which the 24 `FRAME_TIMEOUT` bits had drawn to the system
  registers, and ended on a parser flop at 77,15.
- sample, 8.66 ns: the shoot-through compare read the 32 `LEG_PAIRS` bits from a synchronizer by scenario
  control (about 60,88), so the compare and `record_word` sat at 56,76, while the changed compare sat by
  the record FIFO at 55,40 and the transport stage stayed at the gate banks. The gate vector crossed the
  die into four LUT levels after the transport stage.

The parser and the decoder now take the link from a register of their own and compare the gap against a
registered copy of the timeout (commit 4026d4d). The sampler makes the edge and shoot-through compares
before the transport stage, from a previous vector and a held copy of the pairs per lane, so every
transport bit goes straight into a flop of the record former (commits 4026d4d and 1560317, checked by
`tests/test_io.py`). The floorplan keeps the previous vector and the held pairs in columns 2 to 13 by each
lane's gate pins (`FLOORPLAN_SAMPLERS=1`, the default). The record latency and the budget of 2,496.7 ns
are unchanged.

Both variants were routed from the netlist of commit 1560317 (56,784 COMB, 67.9%, 45,761 FF, 273,278
arcs) side by side: `make route-standin` (seed 1, mac rows, sampler fronts, as run 14) and
`FLOORPLAN_SAMPLERS=0 make route-standin FLOW_ROUTE_TAG=free`, which shows whether the RTL change alone
keeps the compare by the gate pins. Their figures are listed in the following table against run 14.
The clock columns are routed Fmax in MHz against targets of 90, 150, 100 and 60 MHz, and the last column
holds the placer's estimates.

| Variant | solve | sample | mem | usb | Hold | Router1 | Placer estimate (solve, sample, mem, usb) |
|---|---|---|---|---|---|---|---|
| run 14, seed 1 | 95.38 | 115.51 | 83.40 | 153.19 | no violation | 10,551 s | 78.49, 93.29, 59.28, 135.52 |
| run 15, sampler fronts | not routed | not routed | not routed | not routed | not routed | 94,094 arcs left at 14,527 s | 78.76, 81.09, 57.04, 118.68 |
| run 15, `FLOORPLAN_SAMPLERS=0` | 83.50 | 104.30 | 91.66 | 168.24 | no violation | 10,132 s | 69.13, 79.50, 66.48, 109.79 |

The route with the sampler fronts did not finish. Router1 left 147,084 arcs at 3,628 s and 121,701 at
7,205 s (run 14: 75,569 and 24,176), with batches of 1,000 iterations taking up to 534 s while the queue
stayed between 111,000 and 146,000 from about 2,400 to 13,300 s. It had 94,094 arcs left at 14,527 s,
when it was stopped at the end of the session, so it gives no Fmax, worst path or hold result.

The route without the fronts finished, and its worst paths are these:

```
clk_sample -> clk_sample: 9.588 ns (1.475 logic, 8.113 routing, 15 steps)
  from sampler.gate_second_TRELLIS_FF_Q_10 (7,20) Q
  to   sampler.lanes[1].transport_shoot_TRELLIS_FF_Q (73,89) DI
clk_mem -> clk_mem: 10.910 ns (1.215 logic, 9.695 routing, 11 steps)
  from timing.mem_live_LUT4_C_Z_TRELLIS_FF_CE (108,80) Q
  to   dac_data[23]$tr_io$IOL (126,56) TXDATA0
clk_solve -> clk_solve: 11.976 ns (2.189 logic, 9.787 routing, 21 steps)
  from capture.sampler.read_index_TRELLIS_FF_Q_5 (96,83) Q
  to   snapshot.stores[3].store.0.0 (28,82) ADB10
```

The host link is no longer on the worst mem path, which now runs from the step counter's `mem_live`
through the DAC units' data enable at 78,33 to the IOLOGIC of a DAC data pin, 7.7 ns of it in two hops
across the die. Without the fronts, the held pairs of every lane followed scenario control again (lane 1
at 74,88, lanes 0 to 4 between 58,81 and 94,75), so the compare went with them and the gate vector
crossed the die into six LUTs before the transport flop. This is the cause that the fronts remove, so the
free variant confirms that the RTL change needs them, and the sample clock is not met by the RTL change
alone. The solve clock missed on a capture read index that reaches a snapshot RAM 68 columns away, where
run 14 had passed with 0.63 ns, so it moves with the placement of capture and the lanes. Every clock
crossing is within its limit (longest mem to solve, 4.723 ns of 10). The placement of the free variant is
in `runs/pnr/placement_run15_standin_free.png`.

In the placement with the sampler fronts (the same command with `--no-route`, which gave the same placer
estimates as the route), each front box took 32 flops, and the transport stage sat between the boxes
and the record formers (lane 0: vector flops at 13..18,24, record word near 51,27). The parser's gap
counter and timeout copy, the link register (88,83) and the monitor (115..123,83..86) sat with the system
registers at the bottom of the die, while the rest of the parser, the decoder and the FIFOs were at the
top, so the link state still reaches the parser over one hop across the die, now into a flop. A box for
those flops below the top banks (`FLOORPLAN_BRIDGE=1`, commit e76239d, off by default) was placed but not
routed: the placer estimated mem 82.88, sample 94.38, usb 93.36 and solve 61.87 MHz.

Not run: the route with the sampler fronts to the end, the host link box routed, other seeds, the signoff
runs, and the six-lane image. No routed figure yet shows the sample clock with the fronts, and the
stand-in's new mem and solve paths (DAC pins, capture to snapshot RAM) are outside the host link and the
sampler.

## Run 16: the six-lane image at 77%, routed once as it is (stopped before the end)

The netlist of commit c31517d (RTL of cb68f68, the lane at 8,107 COMB) packs at 64,680 of 83,640 COMB (77%).
It was placed and routed in six variants side by side with `make -f flow/flow.mk route-once` (router1,
`--timing-allow-fail`), to record what the image gives as it is. The first variant kept the sampler fronts of
run 15 (`FLOORPLAN_SAMPLERS=1`, then the default), and the others ran without them. Their figures are listed
in the following table. The clock columns are the placer's estimates in MHz.

| Variant | HPWL after legalisation | solve | sample | mem | usb |
|---|---|---|---|---|---|
| seed 1, `FLOORPLAN_SAMPLERS=1` | strict legalisation of 76,633 cells unfinished after 65 minutes, stopped | -- | -- | -- | -- |
| seed 1, `FLOORPLAN_SAMPLERS=0` | 949,607 | 66.56 | 85.71 | 76.95 | 137.42 |
| seed 2, `FLOORPLAN_SAMPLERS=0` | 951,790 | 60.59 | 90.52 | 69.29 | 141.02 |
| seed 3, `FLOORPLAN_SAMPLERS=0` | 923,385 | 65.99 | 96.07 | 83.86 | 141.02 |
| seed 4, `FLOORPLAN_SAMPLERS=0` | 954,148 | 69.40 | 72.60 | 76.52 | 137.42 |
| seed 4, `--no-tmdriv`, `FLOORPLAN_SAMPLERS=0` | 857,704 | 44.14 | 74.40 | 71.81 | 88.57 |

Router1 had about 316,700 arcs to route. Seeds 3 and 4 were stopped after about 6,300 and 5,200 s of router1 to
free cores, and the others were still routing after 5,000 to 6,000 s when the session ended. None finished, so
the run gives no routed figure. The router queue was read during the run, but the logs were lost with the
machine before those readings were checked, so they are not given here.

The HPWL column is the figure the static placer prints after its strict legalisation, before the annealing
refinement, while run 13's table gives the last figure in the log, after refinement, so the two do not compare.
In run 17 (netlist of 62bc0a8) the refinement ended 9 to 11% below the legalisation figure, and 0.1 to 5.5% above
run 13 on the same seeds. The stall of the sampler fronts in legalisation, after their stall in routing in run
15, made `FLOORPLAN_SAMPLERS` default to 0 (commit 4e1d670).

Runs 10 to 14 and this run are the attempts to route the six-lane image with every unit. Not run: any variant to the end of
router1, the router queues compared with run 13 at equal router time, a route with the mac rows, and the
signoff runs.

## Run 17: release 1.0, the six-lane image and the five-lane stand-in

### The six-lane image

The netlist of commit 62bc0a8 packs at 64,762 of 83,640 COMB (77%), 55,266 FF, 187 DP16KD and 150 MULT18X18D.
It was routed once as it is, in six variants side by side with `make -f flow/flow.mk route-once
FLOW_THREADS=2` (router1, `--timing-allow-fail`, no sampler boxes), on seeds 1 to 4 and on seeds 2 and 4 with
`FLOW_ROUTE_OPTS=--no-tmdriv FLOW_ROUTE_TAG=nt`, from 22:15 UTC on a 15-core machine. Router1 had 316,959 to
317,254 arcs to route. Their figures are listed in the following table. The wire is the last figure of the
annealing refinement, and the clocks are the placer's estimates in MHz.

| Variant | Wire | solve | sample | mem | usb | Arcs left at 3,600 s | at 7,200 s | at 10,800 s | Last |
|---|---|---|---|---|---|---|---|---|---|
| seed 1 | 840,708 | 58.66 | 102.80 | 76.49 | 115.29 | 255,152 | 213,450 | 163,091 | 163,091 at 10,560 s |
| seed 2 | 852,603 | 67.35 | 103.46 | 72.08 | 119.56 | 147,812 | 125,980 | 111,619 | 106,543 at 13,445 s |
| seed 3 | 846,627 | 61.04 | 77.24 | 81.88 | 121.45 | 172,004 | 163,026 | 145,233 | 145,094 at 10,828 s |
| seed 4 | 836,034 | 62.93 | 106.96 | 79.90 | 119.15 | 143,189 | 120,308 | 108,306 | 98,989 at 13,633 s |
| seed 2, `--no-tmdriv` | 767,596 | 50.21 | 96.13 | 69.64 | 84.19 | 118,803 | 89,302 | 68,956 | 56,034 at 14,246 s |
| seed 4, `--no-tmdriv` | 790,240 | 44.65 | 95.49 | 79.61 | 97.88 | 121,105 | 96,883 | 80,295 | 71,553 at 14,202 s |

The readings at 3,600 s are the last batch before that time (seed 1's batches took up to 552 s). Seeds 1 and 3
were stopped after about 10,600 and 10,800 s of router1, with batches of 1,000 iterations taking up to 552 and
187 s, and the other four at 02:28 UTC, after 13,400 to 14,200 s, to end the session between runs. No variant
finished, so the run gives no routed figure, hold result, crossing delay or bitstream of the six-lane image, and
the signoff seeds were not run. Without timing-driven placement the queue fell fastest, as in runs 11 to 14, and
seed 2 without it had 56,034 arcs left at 14,246 s against run 13's best of 46,397 at 13,790 s, falling by about
4,200 arcs in its last 1,200 s. The
wire is 0.1 to 5.5% above run 13's on the same seeds at two points less fill, so the lower fill did not shorten
the wire, and the fill stays the cause. `runs/pnr/placement_run17.png` shows the placement of seed 2, placed
again with `make -f flow/flow.mk place-picture FLOW_SEED=2` (the same wire, 852,603).

### Every unit with five lanes

`make route-standin` ran in the release run of commit 62bc0a8 (`runs/release/README.md`), with the mac rows and
without the sampler boxes (`FLOORPLAN_SAMPLERS=0`, the default since commit 4e1d670). It packs at 55,420 COMB
(66.3%), 47,128 FF, 159 DP16KD and 126 MULT18X18D. The placer ended at 649,342 of wire, and router1 routed all
271,611 arcs in 8,574 s. ecppack wrote the bitstream, and nextpnr printed no hold violation. The routed figures
are listed in the following table against run 15 without the boxes.

| Clock | Target MHz | Run 15, commit 1560317 | Run 17, commit 62bc0a8 | Slack ns |
|---|---|---|---|---|
| solve | 90 | 83.50 | 84.08 | -0.782 |
| sample | 150 | 104.30 | 113.17 | -2.170 |
| mem | 100 | 91.66 | 82.61 | -2.105 |
| usb | 60 | 168.24 | 113.44 | 7.851 |

The worst paths are these:

```
clk_sample -> clk_sample: 8.836 ns (1.475 logic, 7.361 routing, 15 steps)
  from sampler.gate_second_TRELLIS_FF_Q_13 (2,20) Q
  to   sampler.lanes[1].transport_shoot_TRELLIS_FF_Q (54,73) DI
clk_mem -> clk_mem: 12.105 ns (1.475 logic, 10.630 routing, 15 steps)
  from capture.reg_request_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_1 (98,66) Q
  to   capture.registers.clearing_TRELLIS_FF_Q (103,74) CE
clk_solve -> clk_solve: 11.893 ns (2.555 logic, 9.338 routing, 27 steps)
  from solve_decoder.unit_address_TRELLIS_FF_Q_6 (76,61) Q
  to   monitors.monitor_status_..._TRELLIS_FF_Q_1 (95,86) DI
clk_usb -> clk_usb: 8.815 ns (1.476 logic, 7.339 routing, 11 steps)
  from usb_txe_n$tr_io$IOL (13,0) INFF
  to   bridge.reply_fifo.storage.0.0 (37,46) CEB
```

The sample path is the one of run 15: without the boxes the held pairs follow scenario control and the gate
vector crosses the die before the transport flop. The mem path now runs from capture's register request to its
clear logic, 10.6 ns of it routing, and the solve path from the solve decoder's unit address through 27 steps to
the monitors' status read. All three move with placement, as in runs 14 and 15.

The usb path is a real miss that nextpnr cannot see. `usb_txe_n` is captured on the falling edge in its I/O cell,
so the path to the reply FIFO's read enable has half a period. `python3 tools/io_budget.py --sdf` on this route
fails it at 8.423 ns against 7.734 ns, with the reply FIFO's block RAM at tile 37,46, 46 rows below the pin at
13,0. The other nine half-period paths take 1.367 to 3.932 ns, and every other budget margin passes with the
routed figures of this route. A block RAM site for the reply FIFO by the top banks, or a rising-edge copy of
TXE# ahead of the read enable, would be the fix. Neither was built, because the RTL was frozen for the release
run.

The crossing check first stopped with exit 125, because nextpnr's packer, reloading the routed design to write the
SDF, moved the usb PLL to the PLL site of its input pad and then found no site for PLL B. With each PLL held at its
routed site (commit c58667a) every crossing line passes: 741 crossing paths, 0 unlisted, the longest 8.398 ns of
10.000 (the mem reset release), and the eight cross-clock paths of nextpnr's report measured the same to the
picosecond (`runs/pnr/crossings_run17_standin.md`). `runs/pnr/placement_run17_standin.png` shows the placement.

## Run 18: the five-lane stand-in after the quantity, snapshot, lane and crossing mends

`make route-standin` was run beside the targets of commit 6487a8e (release record, Targets run again after the
mends), from 18:53 UTC on the same 15-core machine. The stand-in packs at 55,954 of 83,640 COMB (66.9%, 534
above run 17's 55,420 with the gates of the crossing blocks and the three-bank snapshot), 47,044 FF, 159 DP16KD
and 126 MULT18X18D. Router1 finished in 5,903 s (8,574 s in run 17) and the bitstream packed (1,697,113 bytes).
The clocks and checks are given in the following table, against run 17.

| Figure | Run 17 (62bc0a8) | Run 18 (6487a8e) | Target |
|---|---|---|---|
| solve | 84.08 MHz | 87.16 MHz | 90 |
| sample | 113.17 MHz | 108.35 MHz | 150 |
| mem | 82.61 MHz | 93.55 MHz | 100 |
| usb | 113.44 MHz | 150.97 MHz | 60 |
| hold | no violation printed | no violation printed | none |
| crossing paths, unlisted | 741, 0 | 763, 0 | 0 unlisted |
| worst crossing against its bound | 8.398 of 10.000 ns | 8.424 of 10.000 ns (mem reset release) | within bound |
| `usb_txe_n` half-period path | 8.423 of 7.734 ns | 4.880 of 7.734 ns | within half a period |

The worst paths are the gate vector crossing the die to a sampler's second register (9.23 ns, 7.75 of it
routing, from (2,21) to (56,89)), the solve decoder's unit address to a monitor status read (11.48 ns, 9.10
routing), and in mem a new path from the capture step FIFO gate's synchronized peer flag (`b_peer_up`) through
the capture record's chunk issue (10.69 ns, 9.03 routing). All three are mostly routing. The usb_txe_n path
passes on this placement only, and nothing holds the reply FIFO's RAM by its pin, so known issue 17 stays.

The crossing check first failed with three unlisted paths into the LSR of a flop that synthesis had renamed
after the LUT it feeds (`bridge.system.status_inputs.d_LUT4_Z_D`), the second stage of the sample reset's
`reset_sync`, whose RTL names were all gone. The check now counts a flop known only by its `reset_sync` RTL line
for the one reset line of its domain (it stays unlisted where a domain has two, as usb has), with a test of both
cases. Run again on the routed design it passes:

```
  36  any    sample reset_sync      1/1      6     6.156     6.666  pass    reset release
  37  any    mem    reset_sync      1/1      4     8.424    10.000  pass    reset release
763 crossing paths, 0 unlisted
crossings: pass
```

The samplers' registered full flag of commit f7da435 came after this netlist, so this route does not contain
it. Not run: other seeds, and the six-lane image.
