# Event-time accuracy, first comparison

The five test cases were built with `python3 tools/cases.py` (100,000 windows each) and run through the
bit-exact model runner as it stood (`build/model/grassbird_model --case build/cases/<case> --windows 100000`),
with the provisional cycle table of the model and `CYCLE_BUDGET` 80. `tools/compare_events.py` then paired the
model's transitions with the reference's. No case meets the 99% target, so the check fails on every case.

| Case              | Reference | Model  | Within 6.667 ns | Share   | Misses B / D / G / unmatched | Cuts (CYCLES) |
|-------------------|-----------|--------|-----------------|---------|------------------------------|---------------|
| buck_dcm          | 39,872    | 39,872 | 29,542          | 74.09 % | 360 / 9,956 / 14 / 0         | 180           |
| inverter_rl       | 28,870    | 28,866 | 28,032          | 97.10 % | 748 / 75 / 7 / 8             | 505           |
| inverter_rl_dt500 | 28,858    | 28,863 | 21,247          | 73.63 % | 7,523 / 46 / 5 / 37          | 4,838         |
| bridge_rc         | 40        | 40     | 4               | 10.00 % | 0 / 36 / 0 / 0               | 0             |
| full_size         | 12,852    | 10,598 | 0               | 0.00 %  | 9,256 / 0 / 0 / 3,596        | 19,782        |

Three causes account for the misses.

**Cut steps.** A step cut by the cycle budget applies its last gate vector at the boundary, so the edge is up
to 1 us late (kind B) and the plant carries the error into later events. With the provisional costs a pass of
the inverter costs 19 cycles, and two events with a third pass exceed 80. At full size a pass costs
`4 * 20 + 8 = 88` cycles, so no event is resolved inside a step, which is the shortfall the architecture
already records.

**Linear rollback and finish.** In the buck converter every diode turn-off misses, by about 100 ns in steady
state, because the model's output settles 0.23 V high with the same gate times. The rollback and the finish
scale a full-step increment linearly, which misplaces the capacitor voltage by up to
`(a / C) * h**2 / 8` (2 mV at 1.6 A/us and 100 uF) at every partial segment. A float emulation of the step
algorithm (no fixed point, no cycle budget) was run to 90,010 windows to separate this from the arithmetic.

| Window 90,010, buck_dcm                              | vC (V)  |
|------------------------------------------------------|---------|
| Reference                                            | 12.0328 |
| Bit-exact model (state after step 90,009)            | 12.2691 |
| Float step algorithm, linear rollback and finish     | 12.2689 |
| Float step algorithm, exact sub-step propagation     | 12.0333 |

The image and the fixed-point rows are therefore not the cause. The fix belongs to the lane algorithm.

**Rounded source change in the monitor-change rows.** In the bridge, diode turn-ons near the peak miss by 7 to
38 ns. The KROW row takes `du` rounded to 18 bits like every other operand, and near the peak `du` is a few
tens of millivolts against a resolution of 1.9 mV at a 500 V full scale. At window 13,779 (diode d2 turning
on) the row gives `dy` = 21.37 mV against 22.30 mV exact, so `tau` comes out at 609 ns instead of 584 ns.
Widening the `du` operand of KROW rows (the three-partial-product form of the fresh rows, or a fixed left
shift of `du` with matching coefficients) removes this error. The fresh monitor values themselves are right to
`2**-21` of full scale, as the unit test of the DR-2 row shows.

Not run: the RTL lane and the top-level testbench against these cases, and any run with a final cycle table.
The float emulation was a diagnosis script and is not part of the repository.
