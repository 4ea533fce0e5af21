# Unit timing out of context

Every unit was placed and routed alone with `python3 tools/ooc_all.py --jobs 7` at commit 45c8ed9
(`flow/ooc.sh`, `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed 1`).
Each unit's target is about a third above the clock it runs on in the device, as listed in the following table
with the results. COMB and FF are nextpnr's TRELLIS_COMB and TRELLIS_FF counts.

| Unit | Top | Clock, device | Target | Fmax | Result | COMB | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|---|
| Solver lane (one) | solver_lane | solve 90 | 120 | 115.18 | **fail** | 10,385 | 7,839 | 27 | 24 |
| Gate samplers (six) | gate_sampler | sample 150 | 200 | 217.72 | pass | 2,914 | 1,656 | 0 | 0 |
| | | solve 90 | 120 | 252.40 | pass | | | | |
| Scenario control | scenario_control | solve 90 | 120 | 124.52 | pass | 2,396 | 3,200 | 6 | 2 |
| Output crossing | output_crossing | mem 100 | 133 | 513.87 | pass | 30 | 1,324 | 0 | 0 |
| | | solve 90 | 120 | 663.13 | pass | | | | |
| Step counters | step_timing | mem 100 | 133 | 318.07 | pass | 125 | 59 | 0 | 0 |
| | | sample 150 | 200 | 575.04 | pass | | | | |
| | | solve 90 | 120 | 314.66 | pass | | | | |
| DAC units (four) | dac_outputs | mem 100 | 133 | 151.56 | pass | 2,967 | 1,977 | 0 | 4 |
| Host bridge | host_bridge | mem 100 | 133 | 153.94 | pass | 1,496 | 1,266 | 2 | 0 |
| | | usb 60 | 80 | 190.88 | pass | | | | |
| | | solve 90 | 120 | 271.67 | pass | | | | |

The sampler and the DAC units were timed with `IN_IO_CELL=0`, because their I/O-cell registers cannot be packed
without pins. The packing of those registers into IOLOGIC was checked in a pin-level build of the I/O units
(48 gate capture flops on the left edge, 30 DAC flops on the right edge).

The lane misses its unit target. Its critical path runs from the broadcast operand register through the
rounding of the operand into the multiplier inputs of quad 0, mostly routing:

```
Info:   clk-to-q  0.40  0.40 Source mac.operand_floor_TRELLIS_FF_Q_2.Q
Info:    routing  0.89  1.28 Net mac.operand_floor[3] (44,47) -> (36,47)
Info:      logic  0.18  1.46 Source mac.quads[0].quad.operand_round_LUT4_Z_6_B_LUT4_Z_1_D_LUT4_Z.F
Info:    routing  1.60  3.06 Net mac.quads[0].quad.operand_round_LUT4_Z_6_B_LUT4_Z_1_D[2] (36,47) -> (23,55)
```

The same lane reached 122.3 and 120.5 MHz on seeds 1 and 2 one revision earlier, and 128.8 MHz on seed 3 at
this revision, so it sits at the edge of the target. Registering the rounded operand in each quad removes this
path at the cost of one cycle per pass, which is not done yet.

The crossing delays within each unit are at most 2.9 ns against a limit of one period of the faster clock.
The seeds other than 1 were not run at this commit.

## Lane after the area and timing work

The lane was cut in its register port (counters and read-back words in distributed memory, a one-cycle sample
time), its sequencer (shared source reads, hints through the gate-mask stages, narrower compares) and its
datapath (operand registers per quad pair, 40-bit sums, a narrower read port and monitor), and timed again with
`flow/ooc.sh lane solver_lane 120` on seeds 1 to 3 side by side at commit eb42d8d.

| Commit | COMB | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| 45c8ed9 (above) | 10,385 | 7,839 | 115.18 | -- | 128.8 |
| 7f242ba, three area branches merged | not recorded | not recorded | 114.59 | 100.57 | 106.89 |
| eb42d8d | 8,677 | 7,147 | 127.10 | 127.84 | 121.05 |

The merged branches first lost timing on two new paths: the retry count through the retry-limit compare into the
fault event, and the counter pick through the cleared select, the counter memory and the incrementer into the
write enable. Both selects are now decided a cycle ahead, the lowest pending counter is picked by a carry chain
and OR trees, and a pending bit is dropped when its counter is picked (commits d1c9b2b, a07bebc, 191defa). The
worst paths left are control paths, mostly routing:

```
seed 1  clk -> clk: 7.868 ns (2.015 logic, 5.853 routing, 21 steps)
  from monitor.divide_count_TRELLIS_FF_Q_3 (63,43) Q
  to   sequencer.interp_mode_TRELLIS_FF_Q (45,66) DI
seed 3  clk -> clk: 8.261 ns (2.015 logic, 6.246 routing, 21 steps)
```

The lane now meets its unit target of 120 MHz on all three seeds, seed 3 by 0.07 ns. The other units were not
timed again at this commit. Their RTL did not change, apart from the start-offset register that the top level
now feeds to every lane.

## Lane with the product register in the DSP

Every row multiplier (`lane_multiplier`) now uses the MULT18X18D's output register for its product, in place of
36 fabric registers, so the product goes from the DSP straight to the row adder. Three arrangements were timed
with `flow/ooc.sh lane solver_lane 120` on seeds 1 to 5 side by side. The seeds 4 and 5 of the earlier lane were
run at commit 8ed5fb4 for the comparison.

| Registers in the DSP | COMB | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|---|---|
| none (commit 8ed5fb4) | 8,677 | 7,147 | 127.10 | 127.84 | 121.05 | 134.28 | 125.33 |
| operands and product (commit 8635151) | 8,696 | 5,455 | 129.70 | 110.45 | 124.42 | 121.27 | 116.90 |
| operand A and product | 8,661 | -- | 110.94 | 112.74 | 115.57 | not run | not run |
| product only (commit b5bd0e4) | 8,661 | 6,283 | 122.76 | 132.05 | 133.94 | 129.05 | 131.60 |

With both operands in the DSP, the quad's shared rounding carry and the clamp select reach the DSP input in the
same cycle. Seed 5 failed on that path (2.39 ns of it one route between two multipliers of one quad placed 34
columns apart), and seed 2 on a sequencer control path. With operand A alone in the DSP, nextpnr times the block
with the delays of one without input registers (its timing class depends on both input registers), so the
interpolator's override of quad 0 was timed through the whole multiplier and failed on every seed run. Keeping
both operand registers in the fabric and the product register in the DSP meets the target on all five seeds.
The worst paths are control paths again, mostly routing:

```
seed 1  monitor.inconsistent -> sequencer.flip_mask LSR        1.94 ns logic, 6.20 ns routing
seed 2  monitor.divide_count -> sequencer.batch LSR            2.12 ns logic, 5.45 ns routing
seed 3  read_select_held -> write_hint DI                      1.65 ns logic, 5.81 ns routing
seed 4  output_held -> write_band DI                           1.65 ns logic, 6.09 ns routing
seed 5  sequencer.step_state -> sequencer.fault_event DI       1.48 ns logic, 6.12 ns routing
```

The register arrangement of the DSP block is not checked against hardware or against a vendor simulation model.
The behavioural MULT18X18D used in simulation is the project's own, with the output register as a plain register
after a signed multiply, and its testbench checks the product and its one-cycle latency.

## Host bridge with block reads

The host bridge gained the block reply (header, capture's data with backpressure, trailer and CRC, with its
abort and stall limit), the BAD_LENGTH check and `reg_region` on its mem port. It was timed at commit 2fd3107 on
seeds 1 to 3 side by side with
`OOC_BUILD=build/ooc_host/sN OOC_SEED=N OOC_THREADS=1 OOC_CLOCKS="usb_clk=80 clk_solve=120" flow/ooc.sh host host_bridge 133`.
The mem region decoder sits outside the bridge, in the top level, and is not part of these figures. The results
and the unit's budget of 2,400 LUTs and 6 EBR are listed in the following table.

| Commit | COMB | FF | EBR | mem, seed 1 | mem, seed 2 | mem, seed 3 | usb, seeds 1 to 3 | solve, seeds 1 to 3 |
|---|---|---|---|---|---|---|---|---|
| 45c8ed9 (above) | 1,496 | 1,266 | 2 | 153.94 | -- | -- | 190.88, --, -- | 271.67, --, -- |
| 2fd3107 | 1,837 | 1,395 | 2 | 147.58 | 144.80 | 145.18 | 196.81, 197.12, 196.73 | 260.82, 280.27, 252.65 |
| Budget or target | 2,400 | | 6 | 133 | 133 | 133 | 80 | 120 |

Every clock meets its target on all three seeds, and every crossing within the unit is at most 3.13 ns against
7.52 ns. The worst mem paths are not in the new logic. On seeds 1 and 2 they run from the held register address
through the system register decode into the system read data (1.65 ns logic, 5.12 and 5.25 ns routing), and on
seed 3 inside the frame parser from its CRC byte register to a clock enable (1.65 ns logic, 5.23 ns routing).
The mem region decoder was checked only by Verilator lint and the host bridge testbench, not timed alone.

## Units after the timing fixes of the routed image

The sampler, the output crossing and the step counters were changed for the timing faults of the routed image
(`runs/pnr/README.md`, run 7, and `runs/pnr/placement_run8.md`), and were timed again alone with the commands of
`tools/ooc_all.py` on seed 1 (`OOC_SEED=1 OOC_THREADS=1 flow/ooc.sh UNIT TOP MHZ`). The earlier figures were
made again from the tree of commit 0175069 with the same commands, and they equal those of the first table.

| Unit | Commit | Clock | Target | Fmax | COMB | FF |
|---|---|---|---|---|---|---|
| Gate samplers (six) | 0175069 | sample | 200 | 217.72 | 2,914 | 1,656 |
| | 03d4209, one shared transport stage | sample | 200 | 197.04 (**fail**) | -- | -- |
| | ac967d5, a transport stage per lane | sample | 200 | 209.34 | 2,630 | 1,765 |
| | ac967d5 | solve | 120 | 245.82 | | |
| Output crossing | 0175069 | mem | 133 | 513.87 | 30 | 1,324 |
| | 899cc67, snapshot read by the DAC units | mem | 133 | 476.19 | 30 | 892 |
| | 899cc67 | solve | 120 | 700.28 | | |
| Step counters | d33157a, re-centring | mem | 133 | 301.93 | 126 | 59 |
| | d33157a | sample, solve | 200, 120 | 582.75, 343.52 | | |

A shared transport stage left the window counter and the token flop, which yosys merges across the six lanes,
fanning out to every record former. The sampler alone then missed its target on the route from the merged token
flop into a lane's queue enable:

```
Source lanes[3].lane_records.token_due_TRELLIS_FF_Q.Q
Net window_pulse (68,57) -> (57,63)                    1.12 ns
Sink   lanes[1].lane_records.entries[0]_TRELLIS_FF_Q_17.CE   total 5.07 ns, 1.12 logic, 3.96 routing
```

With a stage per lane that also carries the counter values, and kept copies, the target is met. The output
crossing loses its 432 mem-side copy flops. The DAC units were not timed again, because their RTL did not change,
and the read of the snapshot now starts in the solve domain, so that path is judged as a crossing in the whole
image. Seeds other than 1 were not run.

## Lane sequencer area

The sequencer was cut without a change of behaviour and the lane was timed again with
`OOC_BUILD=build/ooc/sN OOC_SEED=N OOC_THREADS=1 flow/ooc.sh lane solver_lane 120` on seeds 1 to 3 side by side.
The results are listed in the following table. The parent commit 18a18a2 was run with the same commands.

| Commit | COMB | FF | EBR | MULT18 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| 18a18a2 (before) | 8,828 | 6,370 | 27 | 24 | 121.37 | 128.16 | 129.10 |
| 576abb1 | 8,657 | 6,348 | 27 | 24 | 133.30 | 127.05 | 128.95 |
| 0a33bcb | 8,615 | 6,331 | 27 | 24 | 130.48 | 134.54 | 133.73 |
| 0580f0c | 8,579 | 6,331 | 27 | 24 | 131.04 | 127.21 | 133.53 |

nextpnr pads every carry chain with a feed-in and a feed-out cell, which is 4 COMB on top of the chain itself.
The packed lane of 18a18a2 holds 8,442 LUTs and 8,828 COMB, and the difference is almost all chain padding. A
counter or compare of a few bits therefore costs about twice as much on a chain as in LUTs. The sequencer's sums
and compares of up to eight bits (column, item, batch, retry and wait counts, their limits and the static shape
values) are now written bit by bit, which takes its chains from 39 to 20. The wide sums of the interpolator, the
time differences and the budget limits stay on chains, because their LUT forms came out larger. The STATE and OUT
row searches also share one priority encoder now.

At 0a33bcb the fraction of the accepted segment's finish (65536 less its time) is copied from the time-left
register at the DECIDE that accepts the segment, which holds the same value then, so its own 17-bit chain and the
accepted time are gone. The two finish waits share one adder, and the +1 of the event limit moves into the static
event cost. Commit 576abb1 also left two unused bits of `interp_item`, which failed the whole-design lint, and
0a33bcb narrows it. At 0580f0c the static event cost and the inner sum of the check cost are in LUTs as well.
Note that a single change of this size moves the packed count by up to about 15 COMB either way, because abc maps
the whole lane afresh, so only the placed and routed counts in the table are taken as results.

A first form of the shared search took the launch and speculation signals into the choice of row role, and seed 1
failed at 118.61 MHz on this path:

```
sequencer.any_inconsistent -> monitor.inconsistent -> monitor_done -> sequencer.speculate_allowed
  -> sequencer.row_match DI                    1.65 ns logic, 6.78 ns routing
```

The role is now taken from the issue stage alone, because a run is never launched while another one issues. This
was checked in the lane testbench on its 19 directed cases and on four networks over 2,000 windows, with a
simulation-only monitor that reported no such launch. The worst paths at 0580f0c are control paths, mostly
routing:

```
seed 1  sequencer.count_cut_fourth -> counter register LSR    2.43 ns logic, 5.20 ns routing
seed 2  monitor.inconsistent -> sequencer.interp_count DI     1.84 ns logic, 6.03 ns routing
seed 3  records.overflow -> counter register LSR              2.23 ns logic, 5.26 ns routing
```

At 0580f0c the lane and model tests (46 passed, 1 expected failure), the top-level tests (25 passed, 1 expected
failure) and the whole-design lint pass. Seeds 4 and 5 were not run, and the whole image was not packed at these
commits.

## Lane datapath area

Three cuts were made in the lane's own datapath, outside the sequencer, and each was timed with
`OOC_BUILD=build/ooc/sN OOC_SEED=N OOC_THREADS=1 flow/ooc.sh lane solver_lane 120` on seeds 1 to 3 side by
side. The results are listed in the following table, against the lane at commit 18a18a2, which has grown by 167
COMB since commit b5bd0e4 above.

| Commit | Change | COMB | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| 18a18a2 | before | 8,828 | 6,370 | 121.37 | 128.16 | 129.10 |
| not committed | the two cuts of 7a77615, and two radix-2 steps a cycle in the divider | 8,429 | 6,332 | 104.24 (**fail**) | 120.13 | 118.64 (**fail**) |
| 7a77615 | band check on the magnitude, coefficient readback by block RAM output reset | 8,571 | 6,369 | 124.97 | 130.41 | 131.48 |
| 5a1e208 | fresh sum halved into its shifter | 8,519 | 6,368 | 126.58 | 135.63 | 133.42 |

Every row uses 27 DP16KD and 24 MULT18X18D. The monitor judged the band with two signed 37-bit compares and a
negated BAND. The band only matters when the fresh value has the forbidden sign, and then the signed test equals
`|y0| <= BAND`, so the judge stage now compares the magnitude it already holds. The coefficient readback was a
one-hot AND-OR of 24 words. While the lane is halted, every coefficient memory except the one addressed now loads
zero into its output register through the block RAM's reset, and the 24 words are merged with an OR. The two cuts
together save 257 COMB. The fresh row was shifted by its row shift plus one, which kept the shifter's shift-by-32
level. The fresh sum now enters halved, with its low bit as the round bit of a shift by zero, so both shifters stay
under 32 and the level drops out (52 COMB).

The divider was also tried with two radix-2 steps a cycle in place of three radix-4 subtractors and the formed
triple of the divisor. It saved about 140 COMB but put two 38-bit carry chains in series, and it missed the target
on seeds 2 and 3 on that path (4.1 ns logic, 4.2 to 4.4 ns routing). Seed 1 failed on a sequencer path from the
step state into the operand take flags (7.76 ns routing). The divider was kept as it was. The worst paths of
5a1e208 are control paths again, mostly routing:

```
seed 1  monitor.inconsistent -> sequencer.flip_mask LSR        1.94 ns logic, 5.96 ns routing
seed 2  sequencer.count_retry -> records.overflow LSR          2.29 ns logic, 5.09 ns routing
seed 3  read_select_held -> write_coeff DI                     1.66 ns logic, 5.84 ns routing
```

The lane tests (`tests/test_lane.py`, `tests/test_model.py`) pass at both commits with 46 passed and one expected
failure, and the top-level testbench (`tests/test_top.py`) at 5a1e208 with 25 passed and one expected failure. A
band check with `<` in place of `<=` passes every lane test, so the case of `|y0|` equal to BAND is not covered by
them. The monitor unit of 7a77615 was therefore compared with that of 18a18a2 by a yosys miter (`miter -equiv`,
`sat -prove trigger 0 -seq 8 -set-init-zero`, BAND held after the first cycle because the register port refuses it
while the lane runs). No difference was found within eight cycles of a cleared state, which covers a monitor quad
from its read to its judgement, and the same check finds the `<` fault. A fresh low bit tied to zero also passes
the lane tests, because it moves y0 by one step only on a fresh row of shift 0, so the new fresh shift was proved
equal to the old one with a miter of the two shifters (`sat -prove -seq 2 -set-init-zero` over every fresh sum and
row shift), which fails on that fault. Neither miter is part of the repository. Seeds 4 and 5 and the other units
were not run.

## DAC units after the area work

The four DAC units were cut in area without a change at their pins or registers. They now share one scaling
and frame control, because every unit scales its channels in the same cycles and runs the same frame. The fields
of a channel read are zero in every unit except the one read, so the register port ORs the units together in
place of a multiplexer. The rounded and offset sum is 19 bits wide, the width its operands need, and the work
registers are written from the input of the word stage, so all six words enter the frame registers without a
bypass of the last one. The gains then moved from LUT RAM into one DP16KD a unit, which is the one block RAM that
the requirements give each unit. Port A reads the gain of the channel about to enter and port B serves the
register port and the reset sweep.

The units were timed with `OOC_BUILD=build/ooc_dac/sN OOC_SEED=N OOC_THREADS=1 flow/ooc.sh dac dac_outputs 133
IN_IO_CELL=0` on seeds 1 to 3 side by side, as the following table lists. The budget of the requirements is
3,600 LUTs, 4 block RAMs and 8 multipliers for the four units.

| Commit | COMB | FF | EBR | MULT18 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| 18a18a2, before | 2,967 | 1,977 | 0 | 4 | 151.56 | 141.68 | 142.88 |
| 455f3b4, shared control | 2,556 | 1,847 | 0 | 4 | 146.33 | 145.10 | 141.98 |
| 4897e9a, gains in block RAM | 2,453 | 1,703 | 4 | 4 | 141.22 | 141.70 | 135.12 |
| 8ffb906, kept ORs on the gain read | 2,481 | 1,703 | 4 | 4 | 141.76 | 148.17 | 142.69 |

The block RAM output comes 4.10 ns after the clock, and at commit 4897e9a a host read of a gain reached the read
data register through four LUTs, which left seed 3 with 0.12 ns of slack:

```
clk-to-q  4.10  4.10 Source units[3].serializer.gain_memory.0.0.DOA3
routing   0.95  5.05 Net units[3].serializer.held_gain[3] (64,46) -> (60,48)
...       4.82 ns logic, 2.58 ns routing, 7.40 ns in all
```

The gain output is now zero outside the cycle after its own read, through the reset of the output latch, and
the OR of the four gains and the OR of every other read source are kept as separate nets, so the gain passes at
most three LUTs (the OR of the units, the gate and the final OR). Two trees were timed on the way and not
committed. With no kept net, seeds 2 and 3 failed at 131.01 and 128.29 MHz with four and three LUTs after the
RAM, and with the gain OR alone kept, seed 1 passed by 0.07 ns (134.23, 137.76 and 144.70 MHz). The second kept
net costs 36 COMB. Seed 3 is now limited by the path from the issue counter through the channel multiplexers, the source
LUT RAM and the one-hot decode into the source select register (7.01 ns, five LUTs).

The largest parts left are the 24-way source select of each unit, about 270 COMB (15 a bit), the one-hot bit
select of the frames, about 12 a channel, and the sources, offsets and words in LUT RAM, 60 a unit.

One scaler for all 24 channels does not fit the latency. The strobe lands in mem phase 95 to 100 and the frame
starts in phase 9, so the words must be committed within 9 cycles of the strobe. A channel takes three stages
(select, product, clamped word) after it enters, so one multiplier can take at most 9 - 3 = 6 channels, and 24
channels need four. The frame period of 100 mem cycles does not help, because every channel sends its bit 15
in the first frame cycle.

The whole design was synthesized and packed with `make -f flow/flow.mk FLOW_BUILD=build/flow FLOW_THREADS=1 pins
pack` from the trees of commits 18a18a2 and 8ffb906, with the results in the following table. The 30 DAC pin
flops are placed in IOLOGIC in both, and the pin check reports 146 port bits and no error.

| Commit | COMB | Fill | FF | EBR | MULT18 |
|---|---|---|---|---|---|
| 18a18a2 | 70,223 | 84.0% | 53,662 | 180 | 150 |
| 8ffb906 | 69,734 | 83.4% | 53,388 | 184 | 150 |

The DAC testbenches (`tb/io/run_io_benches.sh`) and the top-level testbench passed at commits 455f3b4 and 8ffb906
(`GRASSBIRD_NO_PREBUILD=1 python3 -m pytest tests/test_top.py tests/test_io.py`: 26 passed, 1 expected failure,
the known three-events check, each time). The cross-port collisions of the gain RAM are declared free to yosys
(`no_rw_check`), and they occur only in the sweep, whose reads are unused. No simulation model of DP16KD was
run, so that claim rests on the RTL's port schedule. The routed image was not built with these units.

## Lane after both area cuts

The sequencer cut (branch head 0580f0c) and the datapath cut (5a1e208) were merged at commit 8307adf, and the
merged lane was timed with `OOC_BUILD=DIR/sN OOC_SEED=N OOC_THREADS=1 flow/ooc.sh lane solver_lane 120` on seeds
1 to 3 side by side, from a `git archive` of that commit. The two cuts add up, as the following table shows.

| Commit | COMB | FF | EBR | MULT18 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| 18a18a2 (before both) | 8,828 | 6,370 | 27 | 24 | 121.37 | 128.16 | 129.10 |
| 8307adf | 8,301 | 6,329 | 27 | 24 | 138.18 | 135.26 | 125.02 |

Seed 3 has the least slack, 0.33 ns against 120 MHz.

Seeds 4 and 5 were run later on the same lane (the lane sources are unchanged from commit 8307adf to 896bdf2),
with the same command from a worktree of commit 896bdf2, both side by side beside six place-and-route runs.

| Commit | Seed 4 | Slack ns | Seed 5 | Slack ns |
|---|---|---|---|---|
| 896bdf2 | 129.89 | 0.634 | 126.44 | 0.424 |

Every seed from 1 to 5 meets 120 MHz, and the area is the same 8,301 COMB, 6,329 FF, 27 EBR and 24 MULT18.

## Capture after the area work

Capture was brought under its estimate and timed again alone on seeds 1 to 3 with the commands of the run
record *Capture unit timing out of context* (run record *Capture area against its estimate*, commit
9380883). The snapshot tags shrank from seven bits to four, its short carry chains were written in gates,
and the step-record FIFO lost its data, as the following table lists.

| Top | Commit | COMB | FF | EBR | Lowest Fmax of seeds 1 to 3, target |
|---|---|---|---|---|---|
| capture_unit | f01e76e | 1,664 | 1,208 | 6 | mem 156.40 of 133, solve 139.92 of 120 |
| | 9380883 | 1,632 | 1,209 | 6 | mem 147.47 of 133, solve 142.15 of 120 |
| quantity_snapshot | f01e76e | 1,274 | 924 | 6 | solve 145.41 of 120 |
| | 9380883 | 955 | 907 | 6 | solve 175.16 of 120 |

Capture takes 2,587 COMB and 12 EBR against 2,800 LUTs and 12 RAMs, and every clock meets its target on
every seed.

## Quantity snapshot with three banks

The quantity snapshot was timed alone before and after each slot got a third bank and an eight-bit tag,
with the command of the run record *Capture area against its estimate*, one thread each:

```
OOC_BUILD=DIR OOC_SEED=$seed OOC_THREADS=1 OOC_SOURCES=quantity_snapshot.sv \
    flow/ooc.sh snapshot quantity_snapshot 120
```

The before run, on seed 1 from the source of commit 5acb1ac (equal to that of 9380883), gave the figures of
the earlier record exactly. The results are listed in the following table, with Fmax in MHz.

| Commit | COMB | LUT4 | DPR16X4 | FF | EBR | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|
| 5acb1ac | 955 | 809 | 24 | 907 | 6 | 175.16 | | |
| b07c410 | 1,035 | 745 | 48 | 709 | 6 | 153.70 | 156.72 | 153.23 |

The two tag copies of every lane now take two DPR16X4 columns each, 144 more COMB. A first form of the new
RTL kept the registered read address of the two-bank design and took 1,291 COMB, 931 FF and 127.13 MHz on seed
1. Yosys merged that address register into the block RAM and rebuilt the old read timing with a bypass from
the write port, so the write-bank logic reached the read data. The kept form reads the block RAM with the
tag's bank in the request cycle and registers its output, which yosys maps into the DP16KD, and declares
collisions don't-care. That removed the bypass, 256 LUT4 and 222 FF. The worst paths now run from the input
registers to the tag LUT RAM write data, mostly routing:

```
seed 1  6.506 ns (1.475 logic, 5.031 routing)  from word_slot[5]     to tags[5].read_copy WD
seed 3  6.526 ns (1.475 logic, 5.051 routing)  from quantity_valid   to tags[1].read_copy WD
```

Capture takes 2,667 COMB (capture unit 1,632 at commit 9380883) and 12 EBR against 2,800 LUTs and 12 RAMs.
The whole image was not synthesized again for this change.

## Monitor unit area

The monitor unit was cut from 2,490 to 2,123 COMB against the estimate of 2,100 without removing any function
(`runs/ooc/monitor_area.md`): offset-binary compares on one unsigned chain each, one shared trip-counter
incrementer through the read path, and leaner setting enables and read-back. With `flow/ooc.sh monitor
monitor_unit 120 IN_IO_CELL=0` on seeds 1 to 3 side by side it meets 120 MHz at commit abd85ff.

| Commit | COMB | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| 65b8d23 | 2,490 | 3,300 | 143.27 | 139.10 | 144.01 |
| abd85ff | 2,123 | 3,374 | 120.64 | 124.33 | 130.40 |

The estimate is missed by 23 COMB. The 24 compare chains alone take 960 COMB.

## Lane toward the six-lane share

The lane was cut again toward the 7,350 COMB that six lanes may take in an image routed at 72%, without a change
in what it computes or in which cycle. It went from 8,301 to 8,107 COMB and from 6,329 to 6,593 FF (commit
8756952), so 7,350 is not reached. The interpolator's row selects, the hint masks of the gate pipeline, the
record counters, the quantity word and the coefficient decode were cut. A read register per quad took the lane
to 7,925 COMB but failed 120 MHz on seeds 3 to 5 and was put back. The lane meets 120 MHz on seeds 1 to 5
(127.58, 128.87, 125.28, 133.80 and 125.53 MHz, 0.351 ns of slack at worst). The cuts, the runs and what limits
each part are in `runs/ooc/lane_cut.md`.

## Units of release 1.0

`make ooc` of the release run (`make release-results` on a clean clone of commit 62bc0a8, seed 1) gave the
figures in the following table. The host bridge did not pack there, because its USB FIFO registers carry
`syn_useioff` since they moved into the I/O cells, and nextpnr refuses such a flop without a pad. `flow/ooc.sh`
now drops the attribute before synthesis, and the host bridge was then timed on seeds 1 to 3 (RTL of
62bc0a8). The sampler missed its target on seed 1 and was run again on seeds 2 and 3.

| Unit | Target MHz | Seed 1 | Seed 2 | Seed 3 | COMB | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| Solver lane (one) | 120 | 129.84 | -- | -- | 8,115 | 6,593 | 27 | 24 |
| Gate samplers (six), sample clock | 200 | **196.04** | 202.92 | 200.08 | 2,970 | 2,388 | 0 | 0 |
| Scenario control | 120 | 125.02 | -- | -- | 2,431 | 3,236 | 6 | 2 |
| Output crossing, mem clock | 133 | 751.31 | -- | -- | 29 | 891 | 0 | 0 |
| Step counters, mem clock | 133 | 301.93 | -- | -- | 126 | 59 | 0 | 0 |
| DAC units (four) | 133 | 146.93 | -- | -- | 2,602 | 1,703 | 4 | 4 |
| Host bridge, mem clock | 133 | 142.09 | 145.20 | 133.55 | 1,921 | 1,445 | 2 | 0 |
| Capture, mem clock | 133 | 153.14 | -- | -- | 1,632 | 1,209 | 6 | 0 |
| Quantity snapshot | 120 | 175.16 | -- | -- | 955 | 907 | 6 | 0 |
| Monitor unit | 120 | 130.14 | -- | -- | 2,130 | 3,378 | 0 | 0 |
| SDRAM controller | 133 | 176.49 | -- | -- | 297 | 147 | 0 | 0 |
| Flash access | 133 | 181.46 | -- | -- | 825 | 493 | 1 | 0 |

The other clocks of each unit pass with more margin (sampler solve clock 213.95 to 230.47 MHz against 120, host
bridge usb clock 162.34 MHz against 80 on seed 1). The sampler's worst path on seed 1 runs from a record FIFO's
write-take logic through three LUTs to the write enable of its LUT RAM storage (5.101 ns, 3.540 ns of it
routing):

```
clk_sample -> clk_sample: 5.101 ns (1.561 logic, 3.540 routing, 13 steps)
  from lanes[1].records.wr_take_LUT4_Z_D_LUT4_Z_D_LUT4_Z_C_TRELLIS_FF_Q_1 (58,57) Q
  to   lanes[1].records.storage.0.15$DPRAM_COMB3 (53,51) WRE
```

The sampler reached 209.3 MHz on seed 1 at commit ac967d5, before the edge and shoot-through compares moved
ahead of the transport stage, and now sits at its target (0.002 ns of slack on seed 3). A registered write
enable for the record FIFO would remove the three LUT levels, but the RTL was frozen for the release run and this
was not tried. The monitor unit grew from 2,123 to 2,130 COMB since commit abd85ff with its I/O-cell trigger and
interlock registers. Not run: seeds 2 and 3 of the units that passed on seed 1.

## Units after the crossing-block gates

The crossing blocks were rebuilt around `crossing_gate` at commit 6487a8e, so that a reset of one domain closes
the other half of a block on that half's own clock. `make ooc` there passed 11 of 12 units. The samplers missed
200 MHz on seed 1 at 199.64 MHz, with 200.00 and 193.72 MHz on seeds 2 and 3 (`flow/ooc.sh`, `OOC_SEED`), on
the record FIFO's write enable, which now ran from the write pointer through the full compare and the open gate
in five LUT levels:

```
clk_sample -> clk_sample: 5.01 ns (1.56 logic, 3.45 routing)
  from lanes[0].records.wr_gray_TRELLIS_FF_Q_2 (70,40) Q
  to   lanes[0].records.storage.0.17$DPRAM_COMB3 WRE
```

Commit a67e8fb registered the full flag of every `async_fifo`. It compares the next write pointer, held one ahead
in a register, with the read pointer of the cycle before, which is conservative by one write cycle. The samplers
then reached 204.25 and 201.29 MHz on seeds 1 and 2, and 192.79 MHz on seed 3 on a path inside the record
former (`token_due` to the CE of a record entry, 3.89 ns of 5.19 routing). The flag cost the capture unit 82
COMB (1,771), which took capture over its 2,800-LUT budget, so commit f7da435 made it the parameter
`REGISTERED_FULL`, set only for the samplers' record FIFOs. `make ooc` at f7da435 then passed every unit, with the
figures of the following table (seed 1, and seeds 2 and 3 of the samplers).

| Unit | Target MHz | Seed 1 | Seed 2 | Seed 3 | COMB | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| Solver lane (one) | 120 | 126.17 | -- | -- | 8,147 | 6,578 | 27 | 24 |
| Gate samplers (six), sample clock | 200 | 206.06 | 213.31 | 207.99 | 3,268 | 2,486 | 0 | 0 |
| Scenario control | 120 | 125.02 | -- | -- | 2,431 | 3,236 | 6 | 2 |
| Output crossing, mem clock | 133 | 455.37 | -- | -- | 52 | 907 | 0 | 0 |
| Step counters, mem clock | 133 | 263.16 | -- | -- | 161 | 91 | 0 | 0 |
| DAC units (four) | 133 | 146.93 | -- | -- | 2,602 | 1,703 | 4 | 4 |
| Host bridge, mem clock | 133 | 149.08 | -- | -- | 1,978 | 1,493 | 2 | 0 |
| Capture, mem clock | 133 | 157.48 | -- | -- | 1,689 | 1,221 | 6 | 0 |
| Quantity snapshot | 120 | 153.70 | -- | -- | 1,035 | 709 | 6 | 0 |
| Monitor unit | 120 | 130.14 | -- | -- | 2,130 | 3,378 | 0 | 0 |
| SDRAM controller | 133 | 176.49 | -- | -- | 297 | 147 | 0 | 0 |
| Flash access | 133 | 181.46 | -- | -- | 825 | 493 | 1 | 0 |

Against the release run of 62bc0a8 the samplers grew by 298 COMB, the capture unit by 57 and the host bridge by
57, for the gates of their crossing blocks and the samplers' registered full flags. The lane lost 3.67 MHz of its
slack (126.17 against 129.84), with the quantity tail and the empty-shape pass, and still meets 120 MHz. Not run:
seeds 2 and 3 of every unit other than the samplers.
