# Capture area against its estimate

Capture took 2,938 COMB against the requirements' 2,800 LUTs for the unit: `capture_unit` 1,664 at commit
65b8d23 and `quantity_snapshot` 1,274 at commit 95e98b6. Each part and each submodule was synthesized alone
with `synth_ecp5 -nowidelut` and packed with `nextpnr-ecp5 --out-of-context --pack-only`, which gives the same
COMB count as a placed run. The split before the work is listed in the following table.

| Part | COMB | LUT4 | CCU2C | DPR16X4 | FF |
|---|---|---|---|---|---|
| `quantity_snapshot` | 1,274 | 858 | 35 | 48 | 924 |
| `capture_record` | 512 | 330 | 78 | 0 | 349 |
| `capture_readout` | 343 | 209 | 50 | 0 | 235 |
| `capture_registers` | 330 | 306 | 7 | 0 | 183 |
| `capture_sampler` | 294 | 260 | 10 | 0 | 219 |
| `capture_unit` with both FIFOs and the record store | 1,664 | 1,210 | 166 | 4 | 1,208 |

The snapshot was the largest part for its size. Its slot tags held seven bits (bank, commit modulo 16 and two
flags for words written since the reset), so each of the two tag copies of every lane took two DPR16X4
columns, 48 in all, with a 2:1 read multiplexer per bit behind each. Its range decode and five-bit counters
sat on 14 short carry chains, each padded by nextpnr with four cells. In `capture_unit` the step-record FIFO
carried the slot of each record, which both sides can count.

## Changes

The tag is now four bits, the bank and the commit modulo 8, in one DPR16X4 column per copy. The reset sweep
writes zero into bank 0 of every slot through the store's own write port while it clears the tags, so a slot
or a word before a slot's first word that was never written reads zero without the two flags. The scrub
rewrites tags one to four commits behind, a scrub whose write cycle is taken by a word is checked again, and
the snapshot's commit number follows the lane's while no snapshot is taken. Each lane forms its own read bank,
and the range decode and counters are written in gates (commit 9c3eff0). The stale rule added one flop per
lane (commit cd5e2b5). The step-record FIFO carries no data, and each side counts slots, cleared while the
FIFO is closed (commit 9380883). The sampler fix of commit 61642d8 changed the count by 5.

## Results

Both parts were timed with the commands of the run record *Capture unit timing out of context* on seeds 1 to
3 side by side, one thread each, from a `git archive` of each commit:

```
OOC_BUILD=build/ooc_capture/s$seed OOC_SEED=$seed OOC_THREADS=1 OOC_CLOCKS="clk_solve=120" \
    OOC_SOURCES="rtl/capture/*.sv rtl/common/*.sv" flow/ooc.sh capture capture_unit 133
OOC_BUILD=build/ooc_snapshot/s$seed OOC_SEED=$seed OOC_THREADS=1 \
    OOC_SOURCES="rtl/capture/quantity_snapshot.sv" flow/ooc.sh snapshot quantity_snapshot 120
```

The before runs at commit f01e76e, whose capture sources equal those of 65b8d23 and 95e98b6, gave the figures
of the earlier record exactly. The results are listed in the following table, with Fmax in MHz for seeds 1,
2 and 3.

| Part | Commit | COMB | FF | EBR | mem (133) | solve (120) |
|---|---|---|---|---|---|---|
| `capture_unit` | f01e76e | 1,664 | 1,208 | 6 | 158.78, 156.40, 160.36 | 139.92, 149.54, 145.45 |
| | 9380883 | 1,632 | 1,209 | 6 | 153.14, 157.38, 147.47 | 152.09, 144.34, 142.15 |
| `quantity_snapshot` | f01e76e | 1,274 | 924 | 6 | | 156.37, 159.39, 145.41 |
| | 9380883 | 955 | 907 | 6 | | 175.16, 183.02, 181.52 |
| Capture | f01e76e | 2,938 | 2,132 | 12 | | |
| | 9380883 | 2,587 | 2,116 | 12 | | |

Capture now takes 2,587 COMB and 12 EBR against the estimate of 2,800 LUTs and 12 RAMs. Every clock meets its
target on all three seeds, and the crossings of `capture_unit` are at most 4.39 ns (mem to solve) and 1.21 ns
(solve to mem) against 7.52 ns. The worst paths still start at block RAM outputs or are mostly routing:

```
seed 3  clk_solve: 7.035 ns (4.803 logic, 2.232 routing)
  from sampler.channel_table.0.0 DOB13  to sampler.format_amount[0] DI
seed 3  clk_mem:   6.781 ns (1.475 logic, 5.306 routing)
  from record.info_trigger flop         to the write_data_take clock enable
seed 1  snapshot:  5.709 ns (1.475 logic, 4.234 routing)
  from tags[3].scrub_slot               to the tag LUT RAM write data
```

Counting the two record-slot counters in gates in place of their 6-bit chains gave 1,630 COMB against 1,632
and was not kept. Rewriting the other short chains of `capture_unit` was not tried for the same reason.

## Whole image

The whole design was synthesized and packed with `make -f flow/flow.mk FLOW_BUILD=DIR FLOW_THREADS=1 pins
pack` from archives of commits f01e76e and 9a4daa2, whose sources equal 9380883, as listed in the following
table. The pin check passed on both (146 port bits, 0 errors).

| Commit | COMB | Fill | FF | EBR | MULT18 |
|---|---|---|---|---|---|
| f01e76e | 66,416 | 79.4% | 53,401 | 187 | 150 |
| 9a4daa2 | 66,140 | 79.1% | 53,379 | 187 | 150 |

Capture returns 276 COMB in the image against 351 out of context, because abc maps the whole image afresh.

## Checks and what was not run

The capture testbench (`tests/test_capture.py`, 43 passed at 9380883), the top-level suite with the new
`capture_stale` group (`tests/test_top.py`, 30 passed and the known three-events failure at cd5e2b5 and
again at c5b2adb, 250 s), the
undefined-bit list (`tests/test_undef.py`, 5 passed) and the whole-design lint were run. The scrub's bound of
three commits behind assumes that a lane leaves runs of two or more free cycles in each step. The top-level
capture groups, whose words are compared with the lane models, showed no number read from the wrong bank, but
no proof covers the assumption. Seeds above 3 and placement
with the rest of the image were not run.
