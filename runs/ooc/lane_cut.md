# Lane area toward the six-lane share

The image with every unit packs at about 66,100 COMB, and it must come to the 72% fill of 60,200 at which it
routes. The units other than the lanes take about 16,100, so a lane may take about 7,350 COMB. The present lane
took 8,301 COMB at commit 2f06707, and it had to lose about 950 without a change in what it computes or in which
cycle. The cuts below brought it to 7,925 COMB (commit 4afbcc5), but that lane failed 120 MHz on three of five
placer seeds, and the quad read port that caused it was put back. The lane now takes 8,107 COMB (commit 8756952),
so 7,350 is not reached.

Every figure below is nextpnr's TRELLIS_COMB count of `synth_ecp5 -nowidelut` followed by `nextpnr-ecp5 --85k
--package CABGA381 --speed 8 --out-of-context --pack-only`, for the whole lane unless a row names a part. A part
was synthesized alone as the top. A single change of this size moves the count by up to about 15 either way,
because abc maps the whole lane afresh.

## 1 Where the area was

The parts of the lane at commit 2f06707 are listed in the following table.

| Part | COMB | LUT4 | CCU2C | DPR16X4 | FF |
|---|---|---|---|---|---|
| `lane_sequencer` | 2,738 | 2,362 | 155 | 0 | 1,851 |
| `lane_mac` (six quads, read port, coefficient readback) | 2,422 | 1,292 | 510 | 0 | 2,848 |
| `lane_monitor` (two shifters and the divider included) | 1,961 | 1,257 | 260 | 19 | 597 |
| `lane_records` | 268 | 96 | 29 | 14 | 106 |
| Register port, counters, memories and quantity stream (difference) | 912 | | | | |
| `solver_lane` | 8,301 | 5,785 | 970 | 49 | 6,329 |

Alone, `lane_quad` takes 427, `lane_shift` 399 and `lane_divider` 312 COMB. The lane has 70 carry chains, 27 of
them the 24 row accumulators and the three divider subtractors, and nextpnr pads each chain with four cells
(about 280 COMB).

The sequencer was split further by replacing one structure at a time with a trivial stand-in and packing it
alone. The COMB each structure took is listed in the following table.

| Sequencer structure | COMB |
|---|---|
| Hint masks of the gate pipeline (12-term AND-OR per switch, and the change flags feeding it) | 405 |
| 4:1 selects of u(0) and du for the copies and the source items | 227 |
| Interpolator row selects (one-hot AND-OR over the four row sums) | 173 |
| Row search compares (role and index of 24 slots) | 133 |
| Own-diode 12:1 selects of the hint check | 115 |
| Budget limits (two 11-bit subtractions) | 32 |
| Interpolator high and low differences | 17 |

## 2 Cuts

Each cut was packed on the commit before and after, as listed in the following table. The lane tests passed on
every tree that was committed.

| Commit | Cut | COMB | FF |
|---|---|---|---|
| 2f06707 | before | 8,301 | 6,329 |
| 0fd6587 | interpolator rows picked by pair and position, a missing row cleared by the register reset, du through the first shifter as du * 2**8 with shift 8 | 8,262 | 6,317 |
| a881e1e | a read register per quad, cleared unless the quad is read, and an OR of the six in place of the 6:1 read mux | 8,115 | 7,237 |
| 2d0452f | hint masks held per changing switch in the second gate stage, cleared otherwise, merged by an OR | 7,999 | 7,501 |
| c27a8a0, 7772f33 | record pointers in LUTs in place of six short chains, one quantity word for states and outputs (packed together) | 7,958 | 7,501 |
| 5edc0e3 | one decode of the coefficient memory for its write and its readback clears | 7,941 | 7,501 |
| 4afbcc5 | own-diode select moved to the first gate stage, off the mask registers' reset | 7,925 | 7,513 |
| 8756952 | quad read port back to the 6:1 mux ahead of one register (section 3) | 8,107 | 6,593 |

The two largest cuts move a wide select into the synchronous reset of a register. The quad read port was a 6:1
multiplexer of three LUTs for each of its 184 bits ahead of one register. Each quad now has its own read
register, which loads the quad's word when it is the one read and is cleared otherwise, so the port is an OR of
six registers, two LUTs a bit. In the gate pipeline the second stage held one turn-off and one turn-on flag per
switch, and every switch bit ANDed them with the 12 hints and ORed the results. The second stage now holds the
hint word itself for each switch that changes and zero for the others, so a bit is an OR of 12 register bits.
The hints are written only while the lane is halted. Both cuts trade LUTs for flip-flops. At commit 4afbcc5 the
lane had 1,184 more, 7,513 in all. After the read port was put back it has 264 more than before, 6,593.

A source item's du now enters the first shifter as `du * 2**8` with shift 8. The shifter gives
`(du * 2**8 + 2**7) >> 8 = du` exactly, and every value on that shifter then has eight zero low bits.

## 3 Timing

The lane was timed with `OOC_BUILD=DIR/sN OOC_SEED=N OOC_THREADS=1 flow/ooc.sh lane solver_lane 120` from a `git
archive` of each commit, seeds 1 to 3 side by side and seeds 4 and 5 afterwards, one thread each. The results are
listed in the following table, with Fmax in MHz.

| Commit | COMB | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|---|---|
| 2f06707 (before) | 8,301 | 6,329 | 138.18 | 135.26 | 125.02 | -- | -- |
| 7772f33 | 7,958 | 7,501 | 122.61 | -- | -- | -- | -- |
| 4afbcc5 | 7,925 | 7,513 | 124.89 | 124.84 | **107.65** | **115.70** | **119.65** |
| 8756952 | 8,107 | 6,593 | 127.58 | 128.87 | 125.28 | 133.80 | 125.53 |

The seeds of 2f06707 repeat the figures of commit 8307adf exactly. Seeds 3 and 4 of 8756952 were run side by side
on an archive of 4afbcc5 with the read port of 8756952, which is the same tree, and seeds 1, 2 and 5 side by side
on an archive of 8756952. Seeds 4 and 5 of 2f06707 were not run here (129.89 and 126.44 MHz on the same lane
sources at commit 896bdf2).

With a read register per quad, seeds 3 to 5 failed on the monitor's judgement path into the crossing flags,
mostly routing, where the placer spread the 1,184 added flip-flops and the OR stage behind them:

```
seed 3  monitor.index_pipe -> monitor.crossing DI          1.84 ns logic, 7.45 ns routing (9.29 ns)
seed 4  monitor.index_pipe -> monitor.first_entry CE       1.84 ns logic, 6.81 ns routing (8.64 ns)
```

Seed 1 of 7772f33 had found the other weak point, the own-diode select inside the mask registers' reset (nine
LUTs, 0.177 ns of slack), which 4afbcc5 moved to the first stage. With the 6:1 read port back, every seed meets
120 MHz, with 0.351 ns of slack at worst (seed 3). The worst paths are control paths, mostly routing:

```
seed 1  monitor.best_key -> sequencer.set_mask LSR           1.94 ns logic, 5.90 ns routing
seed 2  sequencer.gate_vector_held -> sequencer.clear_mask LSR  1.94 ns logic, 5.82 ns routing
seed 3  monitor.divide_count -> sequencer.interp_count DI    1.84 ns logic, 6.15 ns routing
seed 4  sequencer.output_valid -> update_index M            2.23 ns logic, 5.24 ns routing
seed 5  monitor.best_key -> sequencer.set_mask LSR           1.94 ns logic, 6.02 ns routing
```

The parts of the lane at 8756952 are listed in the following table against 2f06707.

| Part | COMB before | COMB after |
|---|---|---|
| `lane_sequencer` | 2,738 | 2,614 |
| `lane_mac` | 2,422 | 2,404 |
| `lane_monitor` (unchanged) | 1,961 | 1,961 |
| `lane_records` | 268 | 240 |
| Register port, counters, memories and quantity stream | 912 | 888 |
| `solver_lane` | 8,301 | 8,107 |

## 4 Tried and not kept

The following changes were packed and dropped.

| Change | COMB before | COMB after | Reason |
|---|---|---|---|
| Output readback by a 4:1 select on the address ahead of the read OR | 8,262 | 8,280 | larger |
| The words held for a register read (state, coefficient, table entry, counter) cleared unless selected | 7,958 | 7,961 | no gain |
| GATE_MAP decoded one gate a cycle by one shared decoder | 7,925 | 7,910 | 15 COMB, within the spread, and the decode would then follow a GATE_MAP write by up to eight cycles |

## 5 What limits each part

The lane is 757 COMB above its share of 7,350. What is left in each part is listed below.

- Quads, about 1,660 of `lane_mac`. The 24 row accumulators are 40-bit carry chains, 20 CCU2C and four pad cells
  each, about 1,056 COMB, and a chain is already close to one COMB a bit. The per-position operand selects (the
  rounded, floor and low forms, and the interpolator's operands on quad 0 and position 0 of quad 1) take one LUT a
  bit, because the operand registers stay in the fabric for timing (Lane with the product register in the DSP).
- Quad read port, about 552 COMB. A 6:1 select of 184 bits needs three LUT4s a bit. A read register per quad
  brings it to two (147 COMB less) but fails timing on three of five seeds, as above.
- Coefficient readback, about 160 COMB, an OR of 24 words of 18 bits. No earlier register stage is free, because
  the word must be held by phase 3 of the register access.
- Monitor, 1,961 COMB, kept unchanged. The two shifters take about 300 each in the lane (a five-level barrel over
  50 bits, the rounding chain and the saturation), the divider 312 (three 39-bit subtractors), the entry memory
  114 (19 DPR16X4) and the fresh and compare adders most of the rest. Any cut there moves the judgement
  pipeline, which is proved as it stands.
- Sequencer, 2,614 COMB. The u(0) and du selects (227) are 4:1 multiplexers of 72 bits, two LUTs a bit, and the
  snapshot memory cannot serve them because a bypassed pass takes its read port while source items run. The
  hint logic left (about 290), the row search (133), the interpolator sums (about 210) and the GATE_MAP decode
  (96) are at about one LUT per input group.
- Register port and counters, 888 COMB. The read OR has up to 21 sources a bit, and clearing the held words by
  their reset gained nothing. The two distributed memories and the others of the lane (49 DPR16X4) take about
  6 COMB each, about 294 in all.

## 6 Checks

The following checks were run. The lane tests ran on a `git archive` of each tested tree with the cuts copied
in, `GRASSBIRD_NO_PREBUILD=1 python3 -m pytest -q -p no:cacheprovider -n 3 tests/test_lane.py` (two workers for 4afbcc5 and 8756952), which holds
every directed case and network, the paced, random-start, reload and planted cases and the smoke testbench.

| Check | Tree | Result |
|---|---|---|
| `tests/test_lane.py` | 2f06707 | 38 passed, 1 expected failure (full-size network) |
| `tests/test_lane.py` | 0fd6587, 7772f33, 4afbcc5, 8756952 | 38 passed, 1 expected failure each |
| `tests/test_formal.py` | 7772f33, 4afbcc5 | 12 passed (130 s and 216 s) |
| `make lane-restart` | 4afbcc5 | 116 runs, 0 failed |
| `make lint` | 7772f33, 8756952 | passes |

The formal proofs and `make lane-restart` were not run again at 8756952, whose only change from 4afbcc5 is the
read port of 2f06707, which the proofs do not cover and `make lane-restart` passed at commit 0712e6b. The whole
image was not packed, `make netlist-lane` was not run, and seeds 4 and 5 of 2f06707 were not run here. No
check was written in this work, so none had to be seen to fail.
