# Monitor unit timing out of context

The monitor unit (`monitor_unit`: six lanes of four compares, four scope triggers, the interlock latches and the
six gate filters) was placed and routed alone at its unit target of 120 MHz, a third above the solve clock, with

```
OOC_BUILD=build/ooc_monitor/s$seed OOC_SEED=$seed OOC_THREADS=1 flow/ooc.sh monitor monitor_unit 120 IN_IO_CELL=0
```

on seeds 1 to 3 (`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static`).
`IN_IO_CELL=0` keeps the trigger pin registers in the fabric, because they cannot be packed into IOLOGIC
without pins. COMB and FF are nextpnr's TRELLIS_COMB and TRELLIS_FF counts. The results at commit 560e2cc are
given below.

| Seed | Fmax MHz | Slack ns | COMB | FF | RAMW | EBR | MULT18 |
|---|---|---|---|---|---|---|---|
| 1 | 147.60 | 1.558 | 2,524 | 3,308 | 24 | 0 | 0 |
| 2 | 141.82 | 1.282 | 2,524 | 3,308 | 24 | 0 | 0 |
| 3 | 142.35 | 1.308 | 2,524 | 3,308 | 24 | 0 | 0 |

Timing is met on all three seeds. The worst path runs from a committed value through the 36-bit compare's carry
chain into the hit register, about half of it routing (seed 2):

```
Info:   clk-to-q  0.40  0.40 Source lanes[2].compares.compares[1].result_..._CCU2C_COUT_A1_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.05 Source lanes[2].compares.compares[0].result_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.DI
Info: 3.43 ns logic, 3.62 ns routing
```

## Area against the requirements' budget

The requirements give the interlock and scope-trigger monitors 350 LUTs each, 2,100 for six. The unit takes
2,524 COMB, 20% more, so the budget is missed. The parts were sized by synthesizing the unit with one part
removed at a time (yosys `synth_ecp5 -nowidelut`, LUT4 and CCU2C cells, one CCU2C being two COMB), which gives
the split in the following table at commit 15e819e.

| Part | LUT4 | CCU2C | About COMB |
|---|---|---|---|
| 24 compares, signed 36 bits | | 432 | 864 |
| Stream capture, compare kinds, evaluation (six lanes) | 366 | | 366 |
| Six gate filters | 198 | | 198 |
| Trigger conditions, eight 24-to-1 selections | 189 | | 189 |
| Monitor region read path with its LUT RAM copies | 204 | | 204, and 20 DPR16X4 |
| Interlock region read path, trip counters | 164 | 24 | 212 |
| Write decode, fault latches, phases | about 180 | | 180 |

The rows add up to about 2,210 COMB. The rest of the 2,528 at that commit, about 300, are the 24 DPR16X4 of the copies and
the cells that packing adds. The four signed 36-bit compares of a lane alone take 144 COMB, 41% of the lane's
350, before any logic that feeds them. The eight trigger selections cost 23 LUT4 each, because the synthesis of the
image is run with `-nowidelut` and a LUT4 forms one 2-to-1 step.

Three changes were made to reduce the area, and one later change added function. Each was timed with the same
command. Seeds 2 and 3 were also run for the last four rows (145.86 and 142.90 MHz at c69b4de, 146.99 and
145.65 MHz at 15e819e, 142.84 and 137.06 MHz at 77ddd09).

| Commit | Change | COMB | FF | Fmax seed 1 |
|---|---|---|---|---|
| working tree before 1ef73f1 | first build, settings read back from LUT RAM copies, 8-bit trip counters, gate filter without a copy of the vector passed | 2,598 | 3,272 | 123.66 |
| c69b4de | register writes stored a cycle after the request, which cuts the path from the copies into the compare values, trigger conditions read from the threshold copy | 2,560 | 3,320 | 140.51 |
| 15e819e | no zeroed read data on writes, no range check in the trigger selections | 2,528 | 3,320 | 143.08 |
| 77ddd09 | fault latches without a reset, a pending clear cancelled by a later interlock (function, not area) | 2,539 | 3,308 | 142.67 |
| 560e2cc | packed settings arrays and a continuous compare result, so Icarus builds the unit | 2,524 | 3,308 | 147.60 |

The first build differs from commit 1ef73f1 only in the offsets of two read-only registers. A read multiplexer
over the settings flops in place of the LUT RAM copies was estimated at about 500 LUT4 from its 1,100 input
bits, and was not built. Fewer compares, narrower thresholds or write-only settings would save more, but each
breaks a fixed interface or a register that the host reads, so none was taken.

## Not run

The trigger pin registers were not built in a pin-level design, so their packing into IOLOGIC
(`syn_useioff`) is not checked. The unit is not instantiated in the top level, so the whole-image figures do not
include it.

## Area after the capture and monitor rework

Two changes were made at commits a314101 and 1e7ab1e, and the unit was timed again with the command above on
seeds 1 to 3 side by side, one thread each, from a `git archive` of each commit. The written bits are kept only
for the entries that have a setting (24 control and 28 threshold entries, in place of 32 each) and share one
write decode with the settings. The trip counters take the reset as part of their host clear, so no LUT stands
in front of their flops. The results are listed in the following table.

| Commit | COMB | FF | RAMW | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| 18a18a2 (RTL of 560e2cc) | 2,524 | 3,308 | 24 | 147.60 | 141.82 | 142.35 |
| a314101 | 2,490 | 3,300 | 24 | 143.27 | not run | not run |
| 1e7ab1e | 2,445 | 3,300 | 24 | 140.11 | 139.78 | 141.58 |

The unit meets 120 MHz on all three seeds, with at least 1.18 ns of slack. The worst path is still a compare's
carry chain into its hit register (seed 2, 3.32 ns logic, 3.83 ns routing).

The unit stays 345 COMB above the 2,100 of the requirements. Ablations with yosys (`synth_ecp5 -nowidelut`, one
part replaced by a few gates) size what is left: the 24 compares 864 COMB of carry chain, the read-back path
with its LUT RAM copies about 378 (144 of them the 24 DPR16X4), the eight trigger selections about 150 and the
six gate filters about 100. A compare shared between the four compares of a lane cannot meet the rule that a
commit in phase 84 is evaluated in phase 85, and two multiplexers in front of a shared carry chain cost more
than the chain. Moving the pending and committed values' load enables out of the renumber branch gave 15 more
LUT4, not fewer, and was left out. Without changing what the host reads, when a compare is evaluated or how many
compares a lane has, no further large part was found.

The unit tests (`tests/test_monitor.py`, 21 passed at 1e7ab1e) were run. The top-level group monitors, run
with `Vgrassbird_top --tests monitors` built at 51447c9, passed 53 checks with none failed, and its planted run
failed 11, every listed check among them. Seeds above 3 were not run.

## Monitors with the asynchronous reset restored

Commit 65b8d23 gave the trip counters their asynchronous reset again (see the capture record). The unit was
timed again with the command above on seeds 1 to 3 from an archive of that commit: 2,490 COMB and 3,300 FF
against 2,445 at 1e7ab1e, at 143.27, 139.10 and 144.01 MHz against 120.
