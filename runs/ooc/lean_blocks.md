# Lean lane blocks synthesized alone

The largest blocks of the lean lane (Grassbird HIL Architecture, sections 3.3 to 3.5) were written as the first
RTL of that lane in `rtl/lean/`, each synthesized alone with `synth_ecp5 -nowidelut` and packed out of context on
the LFE5U-85F (`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only`). The table is made
by `make lean-blocks` (`tools/lean_blocks.py`), which fails when a block's report is missing. All figures below
come from that target at commit 261d731 unless a row says otherwise. COMB and FF are nextpnr's TRELLIS_COMB and
TRELLIS_FF counts, distributed memory included.

## 1 Blocks and choices

The blocks and the choice taken where the architecture leaves one are listed in the following table.

| Block | Module | Form taken | Alternative measured |
|---|---|---|---|
| Pair (12) | `lean_pair` | two MULT18X18D with their 1024 x 18 memories, fabric accumulator of 40 bits, local products at the scale of their result, curvature register, known-time bound on the pair | no curvature register; bound in the judgement unit |
| Row shift (4) | `lean_row_shift` | captures the three sums of its group at once, fresh combine, shift, round and saturate, one row a cycle | none |
| Judgement unit (1) | `lean_judge` | two monitors a cycle, bound `ceil(T|dy| / 2**16)` from the pairs, the divided monitor read again on stream 0 | T\|dy\| in LUTs; one monitor a cycle |
| Divider (1) | `lean_divider` | one radix-4 step a cycle, 8 cycles | two steps a cycle, 4 cycles |
| Bus (2) | `lean_bus` | a distributed-memory bank per row shifter and one for the sources, gain of the change words, three forms before the bus register | a select over the 34 operand words (commit 8d4e4f8) |
| Sequencer core (1) | `lean_sequencer_core` | step control, round program, budget adder and compare, hints, topology table, record buffer (`lane_records`), counters | 13 states |

A local product (rollback, curvature, known-time bound) puts the 36-bit local word on the even multiplier as a
signed upper part and on the odd one as an unsigned lower part, with the fraction, weight or known time on the
buses. The accumulator takes it at the scale of the result, so `round16(w f) = 4 (hi f) + ((lo f + 2**15) >> 16)`
with the round bit as the carry in, and the accumulator needs 40 bits in place of 54. The rollback is then
`x + round16(dx f) + round16((s - dx) g)` in the accumulator preloaded with `x`, and the row shift only saturates
it. The curvature term is rounded on the negated curvature so that both products add, which differs from
`- round16(ec g)` of the present lane by one LSB when `ec g` is an odd multiple of `2**15`. No bit-exact model of
the lean lane exists yet to fix either form.

The pairs share one known time on the buses, so a tie test forms the bound of `T + 1` for the monitors below the
winner in a second issue cycle. The judgement unit keeps no entry memory, because the pick sends the lowest early
monitor back through stream 0 to the divider.

## 2 Results

The cells of every block, packed alone, are listed in the following table (`make lean-blocks`, commit 261d731).

| Block | COMB | FF | EBR | MULT18 | Copies | Lane COMB | Taken |
|---|---|---|---|---|---|---|---|
| pair | 388 | 266 | 2 | 2 | 12 | 4,656 | yes |
| pair, no curvature register | 352 | 230 | 2 | 2 | 12 | 4,224 | no |
| pair, bound in the judgement unit | 354 | 229 | 2 | 2 | 12 | 4,248 | no |
| row shift | 658 | 249 | 0 | 0 | 4 | 2,632 | yes |
| judgement unit | 859 | 448 | 0 | 0 | 1 | 859 | yes |
| judgement unit, T\|dy\| in LUTs | 3,441 | 408 | 0 | 0 | 1 | 3,441 | no |
| judgement unit, one stream | 426 | 245 | 0 | 0 | 1 | 426 | no |
| divider, one step a cycle | 360 | 131 | 0 | 0 | 1 | 360 | yes |
| divider, two steps a cycle | 564 | 131 | 0 | 0 | 1 | 564 | no |
| bus | 621 | 94 | 0 | 0 | 2 | 1,242 | yes |
| bus as a word select (commit 8d4e4f8) | 1,224 | 94 | 0 | 0 | 2 | 2,448 | no |
| sequencer core | 1,900 | 537 | 2 | 0 | 1 | 1,900 | yes |
| sequencer core, 13 states | 1,901 | 537 | 2 | 0 | 1 | 1,901 | no |
| **Taken blocks** | **11,649** | **5,492** | **26** | **24** | | | |
| Budget | 7,000 | | 27 | 24 | | | |

Taking the bound from the pairs costs 34 COMB a pair (408 a lane) and saves 2,582 in the judgement unit, so it is
taken. The record buffer inside the sequencer core (`lane_records`) takes 268 COMB alone.

The pair and the judgement unit were placed and routed out of context at 120 MHz (`--placer static`, one thread)
on seeds 1 to 3 side by side, as listed in the following table. The divider and the row shift were timed the same
way on the tree of commit 92f999f (`python3 tools/lean_blocks.py --jobs 4 --build build/lean_timing --timing
pair,judge,divider,divider_radix16,row_shift` and those five blocks), and their sources have not changed since.

| Block | Seed 1 | Seed 2 | Seed 3 | Target 120 MHz |
|---|---|---|---|---|
| pair | 166.86 | 172.06 | 164.23 | met |
| judgement unit | 220.46 | 202.18 | 202.35 | met |
| row shift | 188.01 | 199.48 | 188.68 | met |
| divider, one step a cycle | 196.27 | 193.12 | 189.75 | met |
| divider, two steps a cycle | 96.02 | 95.49 | 96.17 | **missed** |

```
pair seed 3     odd.dsp -> sum DI                          6.09 ns (2.83 logic, 3.26 routing)
judge seed 2    value_magnitude[0] -> inconsistent_2 DI    4.95 ns (1.48 logic, 3.47 routing)
divider, two    remainder -> remainder DI                 10.47 ns (4.47 logic, 6.00 routing)
```

Two radix-4 steps in series put two 38-bit subtractions and their selects in one cycle and miss the target by a
fifth, so the divider takes one step a cycle. A division then takes 8 cycles, where the stage table of the
schedule model counts 4 (`divide`), and every diode event and settle round is 4 cycles longer than modelled.

## 3 Lane estimate

The taken blocks come to 11,649 COMB. The estimate leaves out the parts in the following table, whose figures are
estimates and not synthesized.

| Left out | COMB, estimate | Basis |
|---|---|---|
| Register port, coefficient and state readback | 600 | the revised lane's 700 for register port and counters, less the counters built here |
| Judgement reads of `y0` and `dy` | 720 | 12 monitor word pairs in registers, a 6:1 select of 72 bits on each stream |
| `s - dx` behind the row shifts | 150 | four 37-bit subtractions |
| Row identities, refresh ages, carry and scrub order | 100 | the revised lane's figure |
| Issue occupancy and speculation beyond the held-cycle count | 150 | an occupancy vector and its search |
| Glue: header decode to pair, shift and bank controls, bank write addresses, `u(t)` path | 300 | control fan-out of 12 pairs and 4 shifts |
| **Total left out** | **about 2,000** | |

The lane is therefore about 13,700 COMB, about twice the 7,000 of the specification and about 5,400 more than the
present lane (8,301). Six such lanes and the other units (16,600) come to about 98,800 COMB, more than the 83,640
of the device. The 13-state update adds the kept operands and their select (about 430) and the adder tree of row
12 (about 440), which were not built, and the sequencer core itself does not grow (1,901).

## 4 Levers

The largest levers, each with its cost in cycles, are listed in the following table. The saving is measured
where the table says so, from a scratch copy of the block synthesized and packed alone.

| Lever | COMB saved a lane | Basis | Cost |
|---|---|---|---|
| Pair accumulator in the DSP slice's ALU54B | up to 1,500 | pair with its adders removed, 263 against 388 | not usable in this flow, see below |
| Two row shifts in place of four | 1,316 | 658 a row shift | 12 rows leave in 6 cycles in place of 3 |
| Judgement unit with one stream | 433 | 426 against 859 | a judgement of 12 monitors takes 12 cycles in place of 6 |
| No curvature register | 432, and the 150 of `s - dx` | 352 against 388 a pair | the parabola of the small networks is lost |
| Change gain in the row shift in place of the bus | 322 | bus 459 against 620 (commit 5c10dd2) | a second shift pass for every change row |
| Fresh rows only in fresh rounds | 288 | pair 352 against 388 without the form select, on 8 of 12 pairs | fresh rows no longer fill spare slots of the dense round |

All of them together save about 4,400 COMB and leave the lane near 9,200, still about 2,200 above the budget, and
six lanes with the other units at about 71,800 COMB (86%), above the 72% limit of the architecture. The lean
lane as planned therefore does not fit with these blocks. Closing the gap needs a change of the plan itself, for
example fewer pairs with more cycles a round, or a lane that shares its row shifts and judgement unit with its
neighbour.

The ALU54B was tried in a scratch design of two MULT18X18D feeding one ALU54B with a fabric preload on C. nextpnr
packs it (`DSP: Constraining MULT18X18D 'm0' to ALU54B 'alu' port MA0`, 2 COMB left) only when SIGNEDIA, SIGNEDIB,
A and B of the ALU are wired to SIGNEDP, ROA and ROB of the multipliers. The static placer then ran for 85 minutes
with 25% multiplier overlap left and was stopped, and the heap placer placed it but the router failed
(`Failed to find a route for arc 6 of net $PACKER_VCC_NET`), a DSP pin tied to a constant. No simulation model of
the ALU54B was run, and the shift of one product by 18 or 2 bits that the local products need was not found in the
primitive's parameters, so the saving stays an upper bound.

## 5 Verification

The row shift, the divider (both step counts), the judgement unit (both test forms) and the bus run against
Python references in `tests/test_lean_blocks.py`, and the pair against the reference of its own testbench. Each
runs on a planted fault in a build-folder copy and must fail. The bus bench found that a verbatim word issued with
the scaled flag was moved by the change gain (100 of 3,000 reads), which commit 261d731 fixed. At commit 064d5bd
`GRASSBIRD_NO_PREBUILD=1 python3 -m pytest -q -p no:cacheprovider -n 3 tests/test_lean_blocks.py` gave 15 passed
in 96 s, beside other place-and-route runs on the machine.

| Block | Cases | Planted fault |
|---|---|---|
| Row shift | 4,000 rows, plain, direct and fresh, every shift | round bit dropped |
| Divider | 3,000 divisions, quotient and latency | digit 3 recorded as 2 |
| Pair | 200 rows in both fresh forms, 500 rollbacks with curvature, 500 bounds | round bit taken one place low |
| Judgement unit | 600 passes of 12 monitors, crossings placed at the known time, and the divider feed | tie offset on the wrong monitors, bound compare with `<=` |
| Bus | 80 bank writes, 3,000 reads with every gain, scaled and verbatim | positive clamp of the rounded form removed |

Every block lints clean with Verilator `-Wall` in each parameter form, `make lint` passes, and no block is
instantiated in `grassbird_top`.

## 6 Not done

The sequencer core has no testbench. The sequencer core leaves out the speculation, the row identity
compare and refresh ages, the carry and scrub order and the register port, and its budget check counts the
occupied cycles as one held count from outside. The 13-state row tree and kept operands, the lane top level and
its timing as a whole were not built, and only the pair, judgement unit, row shift and divider were timed.
