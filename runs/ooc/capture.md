# Capture unit timing out of context

Capture was placed and routed alone in two parts, `capture_unit` at commit 6042a8b and `quantity_snapshot` at
commit 6741179, on seeds 1 to 3 side by side, with
`flow/ooc.sh` (`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static`):

```
OOC_BUILD=build/ooc_capture/s$seed OOC_SEED=$seed OOC_THREADS=1 OOC_CLOCKS="clk_solve=120" \
    OOC_SOURCES="rtl/capture/*.sv rtl/common/*.sv" flow/ooc.sh capture capture_unit 133
OOC_BUILD=build/ooc_snapshot/s$seed OOC_SEED=$seed OOC_THREADS=1 \
    OOC_SOURCES="rtl/capture/quantity_snapshot.sv" flow/ooc.sh snapshot quantity_snapshot 120
```

`capture_unit` holds the sampler (solve), both crossing FIFOs, record control, ring writes, block readout and
the registers (mem). `quantity_snapshot` is timed alone because it is a unit of its own at the lane streams. The
results are listed in the following table. COMB and FF are nextpnr's TRELLIS_COMB and TRELLIS_FF counts.

| Top | Clock | Target | Seed 1 | Seed 2 | Seed 3 | COMB | FF | EBR |
|---|---|---|---|---|---|---|---|---|
| capture_unit | mem | 133 | 147.89 | 145.54 | 147.45 | 2,287 | 1,272 | 3 |
| | solve | 120 | 131.70 | 128.55 | 127.31 | | | |
| quantity_snapshot | solve | 120 | 141.44 | 155.42 | 156.54 | 1,476 | 928 | 6 |

Both parts meet their targets on all three seeds. The crossing delays of `capture_unit` are at most 4.50 ns
(mem to solve, the channel table read) and 1.25 ns (solve to mem) against the 7.52 ns limit of the 133 MHz
clock.

## First attempt

The first run (commit 507f264) missed the mem target on every seed: 125.06, 126.02 and 120.90 MHz. Two paths
were long. The chunk size of the block readout was a compare and a subtraction on `next_unit` and the remaining
length, feeding the next request's counters through a carry chain. The step classification judged the head of
the step-record FIFO, the 20-bit pre-trigger and post-trigger compares and the epoch compare in one cycle, and
drove the clock enables of the statistics counters:

```
seed 3  clk_mem: 8.27 ns (1.84 logic, 6.44 routing)
  from the step FIFO read side
  to   record counter clock enable, through take_step
```

The chunk size is now registered, and a request waits one cycle after the counters change. The head flags
(epoch match, dropped steps) and the counter compares are registered, a step is taken at most every third
cycle, and the statistics are added one cycle after the step is taken. A step arrives once per 100 mem cycles,
so the slower intake costs nothing.

## Snapshot tags

The first snapshot (unchanged from commit 507f264 to 6042a8b) kept five flops per slot for its 192 slots and met 120 MHz at 148.88,
143.02 and 135.15 MHz with 1,885 COMB and 1,726 FF. Its tags were moved into LUT RAM (commit 2379e27), which
missed the target at 111.62, 111.21 and 119.69 MHz:

```
seed 1  clk: 8.96 ns (2.19 logic, 6.76 routing)
  from word_valid, through the tag slot select, the tag LUT RAM read and the scrub's age compare
  to   the tag LUT RAM write data
```

The scrub now registers its decision and writes one cycle after its read, and a word in that cycle takes
precedence (commit 6741179). The table above is that version.

## Snapshot read port

The snapshot chose the read lane's block RAM word with a six-way multiplexer behind the RAM outputs, and zeroed
it for an unmapped or stale index. Every store now loads zero through the block RAM's synchronous output reset
when it is not the lane read, so the six outputs are merged with an OR. A valid address always names a lane
below six, so the read value is the same on every cycle. The three seeds were run again with the commands above,
before the change at commit c0e67a6 (seed 1 only) and after it.

| Version | Seed 1 | Seed 2 | Seed 3 | COMB | FF | LUT4 | EBR |
|---|---|---|---|---|---|---|---|
| c0e67a6 | 141.44 | -- | -- | 1,476 | 928 | 990 | 6 |
| OR-merged read port | 156.23 | 160.80 | 157.13 | 1,371 | 924 | 885 | 6 |

The snapshot loses 105 COMB and meets 120 MHz with at least 1.93 ns of slack on every seed. Its CCU2C, DPR16X4
and EBR counts do not change.

## Worst paths left

```
seed 2  clk_mem: 6.87 ns (1.84 logic, 5.04 routing)
  from registers.pending_word  to reg_read_data, the register read multiplexer
seed 3  clk_solve: 7.86 ns (2.45 logic, 5.41 routing)
  from sampler.format_amount   to sampler.shifted, the 36-bit shifter
```

## Resources

Together the two parts take 3,763 COMB and 9 EBR against the specification's 2,800 LUTs and 12 EBR for capture,
so the LUT figure is missed by 963. With the OR-merged snapshot read port they take 3,658, missed by 858. The synthesized counts (`synth_ecp5 -nowidelut`) are 1,489 LUT4, 240 CCU2C
and 34 DPR16X4 for `capture_unit`, and 990 LUT4, 56 CCU2C and 48 DPR16X4 for the snapshot. The largest parts of
`capture_unit` are the 48-bit write, accepted and trigger counts, the register read multiplexer and the 36-bit
shifter.

Not run: seeds above 3, and the two parts placed together with the rest of the image.

## Area against the estimate

The two parts took 3,539 COMB at commit 18a18a2 (2,168 and 1,371), against the requirements' 2,800 LUTs for
capture. The capture_unit figure there is lower than the 2,287 of the first table because commit c0e67a6 had
already narrowed the sampler's shifter. Each step below was timed with the commands at the top of this
record on seeds 1 to 3 side by side, one thread each, from a `git archive` of the commit named. The capture_unit
steps are listed in the following table, with Fmax in MHz for seeds 1, 2 and 3.

| Commit | Change | COMB | FF | EBR | mem (133) | solve (120) |
|---|---|---|---|---|---|---|
| 18a18a2 | before | 2,168 | 1,272 | 3 | 148.81, 152.58, 159.69 | 202.39, 203.96, 186.05 |
| ebc5c6f | one adder for the accepted count and the trigger position, one step counter, saturation on the carry, block limits without compares (973af79); solve channel table in block RAM; host table cleared by the load after a reset; write count taken from the accepted count | 1,848 | 1,205 | 4 | 154.23, 160.23, 170.77 | 152.28, 156.10, 151.72 |
| 4561137 | step records in block RAM, only their slots in the crossing FIFO | 1,786 | 1,184 | 5 | **118.60, 114.68, 112.75** | 145.24, 143.68, 155.23 |
| 1e7ab1e | record read registered once more; counts cleared at an arm or a drop use the flop's synchronous clear, the reset with it | 1,568 | 1,213 | 5 | 153.09, 170.39, 167.11 | 152.70, 153.56, 142.01 |
| fb97ea1 | host channel table in block RAM, read with the request | 1,510 | 1,198 | 6 | 157.65, 158.60, 155.13 | 147.95, 137.67, 149.12 |

Commit 4561137 missed the mem target on every seed. The step records came straight out of the block RAM, whose
output has about 4.1 ns from the clock, into the step classification:

```
seed 1  clk_mem: 8.43 ns (5.00 logic, 3.43 routing)
  from step_records DOA8 (clk-to-q 4.10)
  to   record.stale_sum, through the trigger flag and take_step
```

The read is now registered once more in fabric flops, so a record counts as valid from the third cycle its slot
is at the head of the FIFO, and a step is taken at most every fourth cycle. A step arrives once per 100 mem
cycles, so the slower intake costs nothing.

The largest gain came from the flops. A flop with an asynchronous reset and a synchronous clear needs a LUT in
front of it, because the slice has one LSR. The record counts, the trigger position and window, the statistics
input and the readout FIFO pointers now take the reset as part of their synchronous clear, which removed about
190 LUT4 (yosys on a 48-bit counter: 50 LUT4 with both, 1 with the clear alone). The mem reset is held for two
edges after its release by `reset_sync`, and the capture testbench holds it for 20, so every such flop is zero
when the reset ends. Verilator's SYNCASYNCNET warning for those ports is waived at their declarations.

The snapshot numbers its slots so that numbers 0 to 12 and 16 to 31 keep their own number and 32 to 34 take
the free slots 13 to 15, which removes a subtraction from every lane's input and from the read port. Its runs
are listed in the following table.

| Commit | COMB | FF | EBR | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| 18a18a2 | 1,371 | 924 | 6 | 156.23 | 160.80 | 157.13 |
| 95e98b6 | 1,274 | 924 | 6 | 156.37 | 159.39 | 145.41 |

Capture now takes 1,510 + 1,274 = 2,784 COMB and 12 EBR against the estimate of 2,800 LUTs and 12 RAMs, so both
are met, the RAMs exactly. Every clock meets its target on all three seeds, and the crossing delays are at
most 4.99 ns (mem to solve) and 1.14 ns (solve to mem) against 7.52 ns. The worst paths left start at block RAM
outputs or run through the snapshot's tag update:

```
seed 2  clk_solve:  sampler.channel_table DOB15 -> sampler.format_amount   4.80 ns logic, 2.46 ns routing
seed 3  clk_mem:    registers.channel_table DOA15 -> reg_read_data         4.46 ns logic, 1.99 ns routing
seed 3  snapshot:   word_valid -> tags[4].updated                          1.84 ns logic, 5.04 ns routing
```

Three changes were tried and left out because yosys gave no fewer cells: a one-hot register read multiplexer
decoded with the request, a synchronous clear of `reg_read_data`, and sweep writes that clear only the two flags
of a tag. The step-record path still uses `async_fifo` for its slots, and the behaviour at every port, register
and record is unchanged. The capture unit tests (`tests/test_capture.py`, 35 passed at 95e98b6) were run. The top-level testbench was
built at 51447c9 (`make -C tb/top JOBS=3`) and run with `Vgrassbird_top --tests GROUP --cases build/cases --out
DIR` for the groups capture and capture_faults, with 82 and 62 checks passed and none failed, and with the
planted expectations of `tests/test_top.py`, which failed 26 and 20 checks, every listed one among them.

The whole image was synthesized and packed (`make -f flow/flow.mk FLOW_BUILD=DIR FLOW_THREADS=1 pins pack`,
from an archive of each commit) before and after this work. It takes 70,223 COMB, 53,662 FF and 180 EBR at
18a18a2, and 69,397 COMB (82%), 53,579 FF and 183 EBR at 51447c9, so capture and the monitors return 826 COMB
in the image against 834 out of context. The pin check passed at 51447c9 (146 port bits, 0 errors).

Not run: seeds above 3, and placement or routing of the parts with the rest of the image.

## Capture with the asynchronous reset restored

Commit 65b8d23 gave the record counts, the readout FIFO pointers and the dropped-word statistic their
asynchronous reset again, because synthesis of the whole image crashed while the reset was also their
synchronous clear. The capture unit was timed again with the commands above on seeds 1 to 3 from an archive of
that commit. The quantity snapshot did not change.

| Commit | COMB | FF | EBR | mem, seeds 1 to 3 | solve, seeds 1 to 3 |
|---|---|---|---|---|---|
| fb97ea1 (reset as synchronous clear) | 1,510 | -- | 6 | 157.65, 158.60, 155.13 | 147.95, 137.67, 149.12 |
| 65b8d23 | 1,664 | 1,208 | 6 | 158.78, 156.40, 160.36 | 139.92, 149.54, 145.45 |

With the snapshot's 1,274 COMB, capture takes 2,938 COMB against its estimate of 2,800.
