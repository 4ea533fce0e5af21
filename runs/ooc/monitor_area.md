# Monitor unit area against its estimate

The requirements give the interlock and scope-trigger monitors 6 x 350 = 2,100 LUTs, and the unit took 2,490
TRELLIS_COMB at commit 65b8d23. The unit was measured first with `synth_ecp5 -nowidelut` and
`nextpnr-ecp5 --out-of-context --pack-only` on it alone (`IN_IO_CELL=0`), whose COMB count equals that of the
routed run (2,490 on both), and then cut where a leaner structure does the same job.

## Where the LUTs went

The packed netlist of 65b8d23 holds 1,266 logic LUTs, 1,080 carry COMB, 96 RAM COMB and 48 RAMW COMB. Each of the
24 signed 36-bit compares was a chain of 42 COMB: yosys splits the signed compare into a 17-cell and a 1-cell
chain, and nextpnr adds a feed-in and a feed-out cell to each (six COMB). Around each chain sat about 16
LUTs, of which the mapper spent up to nine on the 6-bit index match, built twice. The six 8-bit trip counters,
each with its own carry chain, clear multiplexer and saturation test, took about 160 COMB, and the interlock
read path 60 more.

## Changes

Each change keeps every function and register of the specification. The only change seen at a register is
the timing of TRIPS, which is specified in the Interface Reference and tested.

| Commit | Change | COMB |
|---|---|---|
| 65b8d23 | start | 2,490 |
| 87d2b39 | values and thresholds in offset binary, one unsigned chain per compare (40 COMB); values loaded without the renumber priority; setting enables from one-hot selects decoded in the request cycle | 2,303 |
| 41def4a | one incrementer for the six trip counters, through the interlock read path; index match from three kept two-bit equalities | 2,173 |
| 115a1a8 | committed value copied at every commit; trip setting sampled with the hit; unwritten settings read from LUT RAM entry 31, written with zero in every reset; interlock decode on the request address | 2,124 |
| a3f24a5 | increment as a prefix AND in LUTs | 2,113 |
| abd85ff | count read in one cycle and written in the next | 2,123 |

Commit a3f24a5 missed 120 MHz on seeds 1 to 3 (116.73, 119.09 and 111.77 MHz). The path ran from the pending
bits through the lowest-lane select, the interlock read multiplexer and the increment into the counter enable:

```
Info:      logic  0.18  6.37 Source interlock_data_LUT4_Z_2.F
Info:    routing  0.71  7.08 Net count_now[4] (63,55) -> (63,56)
Info:      setup  0.00  8.57 Source interlock_data..._FF_Q.CE
```

Commit abd85ff registers the count that the read path returns and writes it a cycle later, which costs 10 COMB.

## Timing

The unit was timed with

```
OOC_BUILD=DIR/sN OOC_SEED=N OOC_THREADS=1 flow/ooc.sh monitor monitor_unit 120 IN_IO_CELL=0
```

on seeds 1 to 3 side by side, each from a `git archive` of its commit. The results are listed in the following
table.

| Commit | COMB | FF | RAMW | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| 65b8d23 | 2,490 | 3,300 | 24 | 143.27 | 139.10 | 144.01 |
| a3f24a5 | 2,113 | 3,359 | 24 | 116.73 | 119.09 | 111.77 |
| abd85ff | 2,123 | 3,374 | 24 | 120.64 | 124.33 | 130.40 |

The rows of 65b8d23 are those of the run record *Monitor unit timing out of context*, and seed 1 of the same
RTL was run again at commit f01e76e with the same figures (2,490 COMB, 143.27 MHz). At abd85ff every seed meets
120 MHz, seed 1 with 0.044 ns of slack. Its worst path runs from a register-port flop through the written-bit
selection, the LUT RAM read address and the read multiplexer into the reply register, mostly routing:

```
Info:      setup  0.00  8.29 Source reg_read_data_TRELLIS_FF_Q_49.DI
Info: 2.02 ns logic, 6.27 ns routing
```

The unit is 367 COMB (14.7%) smaller and 74 FF larger than at 65b8d23, with the same 24 LUT RAM cells and no
block RAM or multiplier. The margin of seed 1 is thin. The read path can be given back its slack by gating the
read data as before, for 11 COMB.

## What limits it

The unit stays 23 COMB above the 2,100 of the estimate. Ablations of the final unit (one part replaced by a
constant, packed count difference) put 1,134 COMB in the compares with their stream logic (40 of carry chain and
seven LUTs each, and the six sign inverters), about 175 in the eight trigger selections, about 176 in the six
gate filters, 144 in the 24 LUT RAM cells of the read-back copies and 40 in the written bits that make an
unwritten setting read zero. The chain, including nextpnr's four feed cells, is one COMB per bit and cannot be
shared in time, because a commit in phase 84 must be evaluated in phase 85 and a multiplexer in front of a
shared chain costs more than the chain. A trigger selection is a 24-to-1 multiplexer, about 21 LUT4 with
`-nowidelut`. A filter needs one LUT for each of its 18 record bits.

Two further cuts were tried and left out, because they gave no saving: a lane one-hot decode of the compare
writes (+1 COMB) and storing trigger conditions without their staged upper bits (+1 COMB). Sharing one
trigger selection between the start and end conditions would save about 28 COMB, but it moves the start
selection into phase 85, which changes when a trigger write takes effect, and was not built.

## Checks

`GRASSBIRD_NO_PREBUILD=1 python3 -m pytest -q -p no:cacheprovider -n 3 tests/test_monitor.py` passed in full
at 87d2b39 (planted faults), 115a1a8 and a3f24a5 (25 passed), and in the groups that the change touched at
41def4a and abd85ff (lint, bench on three seeds, four-state run and the trip-counter faults). At commit
e4865f1 the file gave 26 passed in 592 s on two workers, `make lint` passed, `GRASSBIRD_NO_PREBUILD=1 python3 -m
pytest -q -p no:cacheprovider -n 1 tests/test_top.py -k "monitors or resets"` gave 2 passed in 306 s with its
build, and `tests/test_undef.py` gave 5 passed in 45 s. The whole-image synthesis and pack were not run, so the
unit's figure inside the packed image is not measured.
