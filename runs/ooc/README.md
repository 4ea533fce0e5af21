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
