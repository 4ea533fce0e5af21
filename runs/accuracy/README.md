# Event-time accuracy

## First comparison, bit-exact model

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

## Float lane after the curvature change

Commit f1d0b30 ("Place the state on a parabola within a step and scale the source-change operand") changed the
lane algorithm for two of the three causes above. The generator now writes the curvature rows (STATE and CURV of
two states per state quad), the `du` columns times `2**-8` and the 4-bit role field, and it removes states that
a cutset or loop fixes in every connection, so the inverter has `n = 2` and keeps its 27 sets in one batch. The
cases were rebuilt with `python3 tools/cases.py` (100,000 windows each) and run through the new float lane, which
is the step algorithm of the lane in double precision on the exact rows, without a cycle budget, so its misses
are errors of the algorithm alone.

```
python3 tools/float_lane.py build/cases/<case> --network tests/cases/<network>/network.yaml \
        --windows 100000 --rollback linear|parabolic --out build/accuracy/s3/<case>/<variant>
python3 tools/compare_events.py build/cases/<case>/ref_events.txt build/accuracy/s3/<case>/<variant>/events.txt
```

The share of reference transitions within one gate sample (6.667 ns) is listed in the following table. Linear
is the rollback and finish of the first comparison, parabolic the one of f1d0b30. The reference takes every gate
edge at its sample time, as decided below, and the last two columns repeat the comparison against a reference
that takes the edges at their own times (`tools/reference.py --exact-gates`).

| Case              | Transitions | Linear   | Parabolic | Misses, parabolic | Linear, exact edges | Parabolic, exact edges |
|-------------------|-------------|----------|-----------|-------------------|---------------------|------------------------|
| buck_dcm          | 39,872      | 75.053 % | 100.000 % | 0                 | 75.015 %            | 93.592 %               |
| inverter_rl       | 28,872      | 99.744 % | 100.000 % | 0                 | 99.737 %            | 99.740 %               |
| inverter_rl_dt500 | 28,858      | 99.598 % | 99.595 %  | 117 (58 B, 59 D)  | 99.570 %            | 99.574 %               |
| inverter_rl_start | 28,551      | 99.737 % | 99.986 %  | 4                 | 99.671 %            | 99.674 %               |
| bridge_rc         | 40          | 85.000 % | 85.000 %  | 6                 | 85.000 %            | 85.000 %               |
| full_size         | 12,852      | 75.988 % | 78.307 %  | 2,788             | 75.521 %            | 76.471 %               |

Two variants that the specification does not have were run for diagnosis, with parabolic rollback and sampled
edges. Fitted curvature is `--curvature fit` and the wrong-sign judge is `--judge wrong-sign`.

| Case              | Lane as specified | Fitted curvature | Wrong-sign judge | Both      |
|-------------------|-------------------|------------------|------------------|-----------|
| buck_dcm          | 100.000 %         | 100.000 %        | 100.000 %        | 100.000 % |
| inverter_rl       | 100.000 %         | 100.000 %        | 100.000 %        | 100.000 % |
| inverter_rl_dt500 | 99.595 %          | 99.595 %         | 99.595 %         | 99.595 %  |
| inverter_rl_start | 99.986 %          | 99.986 %         | 100.000 %        | 100.000 % |
| bridge_rc         | 85.000 %          | 85.000 %         | 100.000 %        | 100.000 % |
| full_size         | 78.307 %          | 86.010 %         | 77.786 %         | 86.010 %  |

**Curvature rows.** With linear rollback the float lane reproduces the bias of the first comparison (buck
`vC` 12.2689 V at window 90,010 against 12.0333 V in the reference). With the parabola it gives 12.0330 V, and
every diode turn-off of the buck converter falls within one sample. The fix is f1d0b30.

**Gate sampling in the reference.** Against exact edge times the buck converter still misses 2,555 diode
turn-offs, by 7 to 24 ns in steady state and by up to 250 ns during the soft start. The lane sees every edge up to one sample late, so the on time of a pulse is off by up
to 6.7 ns, and the turn-off of the diode moves by that error times `(Vin - Vout) / Vout = 3` plus the delay of
the off edge. Before the turn-off at 50.038027 ms the on time is 5.3 ns longer, and the turn-off is 21.7 ns late. The plant amplifies the
resolution of the sampler, so no 150 MHz sampler meets 99 % on this network against exact times. The reference
now applies each edge at its sample time with the sampler rule, so the comparison measures the solver, and
`--exact-gates` keeps the old timing for comparison.

```
  miss   t     344.471072 us  switch  1 -> 0  error -105.640 ns (D)     exact edges, soft start
compare_events: PASS share 100.000 % against 99.0 %                       sampled edges
```

**Consistency band at slow crossings.** The bridge misses 6 of 40 transitions with every rollback. Each is a
turn-on near the peak or a turn-off at zero current placed at the start of its window, 9 to 38 ns early
(`43563.037506 us switch 0 -> 1 error -37.506 ns`). The monitor lies within `BAND` of zero at the boundary
(`2**17` LSB is 1.9 mV at 500 V, 38 ns at 50 mV/us), so the check judges it by its slope and flips the diode at
`t = 0` instead of leaving the crossing to detection. Taking the slope only when the residue has the sign that
the diode state forbids (on with `y0 < 0`, off with `y0 > 0`) keeps the protection against a small negative
current after a turn-on and removes every bridge miss. This needs a change of step 2 of the lane algorithm.

**Three-event limit.** inverter_rl_dt500 has 39 windows with four gate records, when two legs commutate with
500 ns of dead time in one window. The fourth record is applied at the boundary, 6.7 to 480 ns late (58 B
misses), and the current error that it leaves decays with `L / R = 2.5 ms`, so 59 later zero-current turn-offs
move by up to 1.1 us. This is the limit of three events per step that the requirements set, and the case
passes.

**Stiff states at full size.** full_size fails with every variant. Its snubber (10 ohm, 10 nF) has a 100 ns
time constant, so after a commutation the slope at the segment start is about ten step increments, and the
parabola through the start, that slope and the end of the step overshoots by more than the increment. The
diodes of both positions chatter (55,977 retries, 119,372 model transitions against 12,852). The least-squares
curvature keeps both ends of the step and stops the chatter (13,668 transitions, 86.0 %), and gives the same
events as the specified row on the other networks. The remaining misses come from the linear detection, which
cannot follow a 100 ns transient within a 1 us step. full_size is not one of the three networks that the
99 % target names, and its cycle budget keeps it from resolving events within a step in any case.

**Commutation at zero current.** inverter_rl_start switches leg a alone for 2 ms, so its transistors turn off at
zero current while legs b and c are open, and the turn-off hint names a diode that cannot conduct. The table
lacked 12 such vectors before the generator change, and the float lane latched the invalid-vector fault 5 times
in the first 2,500 windows (`invalid_vector 5`, `first_fault 1`). With the vectors listed it latched none in
100,000 windows. The reference leaves such a diode on as the lane does, because neither judges a dead monitor.
The 4 misses left are one band flip at 1.047007 ms (three switches, 7.1 ns early) and a zero-current diode at
60.311510 ms that the lane clears at a gate record 10 ns before the reference turns it off.

Not run: the bit-exact model and the lane RTL against f1d0b30 (both are still to be updated), any run with a
cycle budget, and the fixed-point error of the new rows. The float lane figures are an upper bound on what the
bit-exact model can reach with the same algorithm.

## Float lane with diode hints

Commit 42b4ecb ("Give diodes a hint for their series partners, and let the budget check take the image's largest
monitor-quad count") gave every diode an on mask and an off mask. The generator now derives them (the Commutation
hints section of the specification) and writes them into `HINT[k]`, and the float lane applies the hint of a
crossing diode. The cases were rebuilt with `python3 tools/cases.py` on the working tree over 42b4ecb
(`git log --oneline -1` gave `42b4ecb` for every run below). The gate waveforms and the reference events came out
byte for byte as before, because the reference settles every switching by the diode rules and applies no diode
mask. Each case was then run for 100,000 windows against the sampled-edge reference.

```
python3 tools/float_lane.py build/cases/<case> --network tests/cases/<network>/network.yaml \
        --windows 100000 [--diode-hints off] --out build/hints/spec_{off,on}/<case>
python3 tools/compare_events.py build/cases/<case>/ref_events.txt build/hints/spec_{off,on}/<case>/events.txt
```

The float lane had fallen behind bba994f. Its default still judged a monitor within `BAND` by its slope on
either side, and the rule of the specification was the diagnosis option `--judge wrong-sign`. The default is now
the specified rule, and `--judge either` keeps the old one. Before is `--diode-hints off`, which gave the same
`events.txt` on every case as the float lane of 42b4ecb run with `--judge wrong-sign`. The float lane has no
cycle-budget model, so a retry costs no time in it, and only the runs without a budget were made. The results
are listed in the following table. Retries after D counts the retries of the passes that follow an accepted
diode event.

| Case              | Transitions | Share, before | Share, after | Retries, before | Retries, after | Retries after D, before | Retries after D, after |
|-------------------|-------------|---------------|--------------|-----------------|----------------|-------------------------|------------------------|
| buck_dcm          | 39,872      | 100.000 %     | 100.000 %    | 0               | 0              | 0                       | 0                      |
| inverter_rl       | 28,872      | 100.000 %     | 100.000 %    | 0               | 0              | 0                       | 0                      |
| inverter_rl_dt500 | 28,858      | 99.595 %      | 99.595 %     | 0               | 0              | 0                       | 0                      |
| inverter_rl_start | 28,551      | 100.000 %     | 100.000 %    | 158             | 158            | 116                     | 116                    |
| bridge_rc         | 40          | 100.000 %     | 100.000 %    | 20              | 10             | 20                      | 10                     |
| full_size         | 12,852      | 77.786 %      | 78.307 %     | 57,609          | 28,450         | 28,280                  | 55                     |

**Masks found.** The bridge has off masks only (`d1` and `d2` take `d3` and `d4` off, `d3` and `d4` take `d1`
and `d2` off), so each of its 10 turn-offs now lands on the empty vector without a retry, and each of its 10
turn-ons still finds the partner diode by one retry. full_size has its paralleled dice in both masks, which
removes the chatter in which the dice of one position followed each other one retry at a time (28,280 retries
after diode events down to 55). The buck converter and the inverter have no diode mask, because their diodes
have no certain partner. The inverter's 116 retries after diode events in the start-up case are zero-current
diodes that a later connection judges, which no mask can name.

**Bridge turn-on.** Masks that pair `d1` with `d4` and `d2` with `d3` on turn-on remove the remaining 10 bridge
retries (`retries 0`, 100 % within one sample, run for diagnosis only). They are not written, because from a
listed vector with one diode on at zero current they give a shorted link, which the table does not list:

```
table faults with on masks: [('001', 2, '007'), ('002', 3, '00b'), ('004', 0, '00d'), ('008', 1, '00e')]
```

A lane rule that applies a diode's mask only when the hinted vector is listed, and flips the diode alone
otherwise, would allow these masks at the cost of a second table lookup.

**full_size.** The share rose from 77.786 % to 78.307 % and the model transitions that pair with no reference
transition fell from 111,056 to 106,528. The case still fails for the stiff snubber state described above.

Not run: the bit-exact model and the lane RTL with diode hints (both still to follow), any run with a cycle
budget, and the bit-exact model on the rebuilt images, whose loader refuses the new `LEG_PAIRS` write
(`grassbird_model: image line 52: source write at 000080 refused with status 0x02`).

## Bit-exact model with the lane's cycle table

The bit-exact model at commit 90b482f, which agrees with the lane RTL bit for bit and cycle for cycle, was run
with `python3 tools/accuracy.py --windows 100000` in a clean checkout of that commit. Each case runs with the
`CYCLE_BUDGET` of 80 that its image sets. The share of reference transitions within one gate sample (6.667 ns)
is listed in the following table against both references, with the misses after each share.

| Case              | Sampled edges    | Exact edges      | Cut steps | Retries |
|-------------------|------------------|------------------|-----------|---------|
| buck_dcm          | 99.293 % (282)   | 93.507 % (2,589) | 3         | 0       |
| inverter_rl       | 97.025 % (859)   | 96.990 % (869)   | 593       | 86      |
| inverter_rl_dt500 | 73.782 % (7,566) | 73.581 % (7,624) | 4,909     | 75      |
| bridge_rc         | 7.500 % (37)     | 7.500 % (37)     | 10        | 10      |
| inverter_rl_start | 95.667 % (1,237) | 95.632 % (1,247) | 1,782     | 2,441   |
| full_size         | 0.187 % (12,828) | 0.062 % (12,844) | 10,236    | 6,822   |

Only buck_dcm meets 99 %, and only against the reference with sampled edges. The float lane, which runs the
same algorithm without a cycle budget, reaches 100 % on buck_dcm, inverter_rl and bridge_rc and 99.595 % on
inverter_rl_dt500, so the difference is the cycle budget. A cut step applies its remaining edges at the next
boundary, and the error decays with the network's time constants, so each cut moves many later events.

**Bridge.** Every turn-on of a diode pair needs one retry, because the on masks that would name the partner
diode are unsafe (see the diode hints above). The retry pass does not fit the budget after the crossing's
division, so the step is cut and the pair turns on at the next boundary. Each turn-off now fits, because the
off masks take the partner diode off without a retry.

**Inverter with 500 ns dead time.** Two legs often commutate in one window, which needs four events. At a pass
cost of `w + M + 11 = 25` cycles, one gate event and its pass already take 55 of the 80 cycles.

**Exact edges.** On buck_dcm the sampler's resolution of 6.667 ns is amplified by `(Vin - Vout) / Vout = 3` in the
diode turn-off time, so 93.5 % is the figure against exact edge times. The requirement's 99 % against exact edges
cannot be met there by any 150 MHz sampler, which is recorded as a contradiction between two figures of the
specification.

## Attempt 2, pipeline for the 90 MHz solve clock

The present lane misses the three-events target and the 99 % target on three of the four networks because its
steps are cut by the cycle budget. Attempt 2 (Lane Alternatives section of the specification) merges the stages of
the lane that fit one 11.1 ns solve cycle, divides two radix-4 steps a cycle and shortens the interpolator from nine
stages to four. It exists in the bit-exact model only (`--pipeline90`). It was run at commit 8d2238e with

```
python3 tools/accuracy.py --windows 100000 --jobs 4 --pipeline90 buck_dcm inverter_rl inverter_rl_dt500 bridge_rc
```

| Case              | Sampled edges     | Exact edges      | Cut steps  | Misses B / D | Before (sampled)  |
|-------------------|-------------------|------------------|------------|--------------|-------------------|
| buck_dcm          | 100.000 % (0)     | 93.602 % (2,551) | 0          | 0 / 0        | 99.293 % (282)    |
| inverter_rl       | 99.934 % (19)     | 99.744 % (74)    | 8 CYCLES   | 0 / 19       | 97.025 % (859)    |
| inverter_rl_dt500 | 98.794 % (348)    | 98.773 % (354)   | 158 CYCLES | 285 / 63     | 73.782 % (7,566)  |
| bridge_rc         | 17.500 % (33)     | 17.500 % (33)    | 0          | 0 / 33       | 7.500 % (37)      |

```
inverter_rl_dt500      98.794 %  348    98.773 %  354        158        1  below 99 %
  miss   t   13779.583937 us  switch  2 -> 1  error +12.041 ns (D)          bridge_rc, no cut
```

A pass costs `w + M + 5` instead of `w + M + 11`, so two gate events fit the window on inverter_rl. The 158 cut
steps of inverter_rl_dt500 are windows with three or more gate records, in which the third event is accepted at
its lookup and the pass after it does not fit. The bridge has no
cut and no retry left, and each of its diodes still switches 7 to 17 ns late. Its capacitor voltage ends each
charging interval 0.5 to 0.9 mV above that of the float lane (301.557869 V against 301.557335 V after window
13,778), which is an error of the fixed-point state rows and not of the cycle budget.

## Attempt 3, speculation on known times

Attempt 3 issues the pass of a pending gate edge from the row sums before the monitors of the pass before it are
judged, keeps it when that pass is consistent and no monitor crosses before the edge (a sign test on the
interpolator), interpolates the finish early when no record is pending, and broadcasts the `du` columns first. It
exists in the bit-exact model only (`--speculate`) and was run at commit 8d2238e on the present pipeline and on
that of attempt 2.

```
python3 tools/accuracy.py --windows 100000 --jobs 4 --speculate buck_dcm inverter_rl inverter_rl_dt500 bridge_rc
python3 tools/accuracy.py --windows 100000 --jobs 4 --pipeline90 --speculate buck_dcm inverter_rl inverter_rl_dt500 bridge_rc
```

| Case              | Present pipeline  | Cuts       | Attempt 2 pipeline | Exact edges      | Cuts       | Misses B / D |
|-------------------|-------------------|------------|--------------------|------------------|------------|--------------|
| buck_dcm          | 99.388 % (244)    | 1 CYCLES   | 100.000 % (0)      | 93.602 % (2,551) | 0          | 0 / 0        |
| inverter_rl       | 99.816 % (53)     | 15 CYCLES  | 99.948 % (15)      | 99.754 % (71)    | 4 CYCLES   | 0 / 15       |
| inverter_rl_dt500 | 98.773 % (354)    | 164 CYCLES | 99.588 % (119)     | 99.581 % (121)   | 39 FOURTH  | 58 / 61      |
| bridge_rc         | 7.500 % (37)      | 10 CYCLES  | 17.500 % (33)      | 17.500 % (33)    | 0          | 0 / 33       |

On the present pipeline the speculation shortens a gate event from 32 to 19 cycles on inverter_rl, but the
diode events and the retries keep their cost. A single cut on buck_dcm still moves 242 later diode turn-offs, and
the bridge keeps its 10 cuts after the crossing that needs a retry. On the pipeline of attempt 2 three gate events
fit in 59 cycles on inverter_rl, and every cut on inverter_rl_dt500 is a FOURTH cut. Those 39 windows hold four
gate records, and the float lane without a budget misses the same events (99.595 %, 117 misses), so 99.588 % is
the requirement's own limit of three events. The 4 CYCLES cuts of inverter_rl are steps of three events that
start with a zero-current diode turn-off.

Attempt 3 on the pipeline of attempt 2 is the best figure. It meets 99 % on buck_dcm, inverter_rl and
inverter_rl_dt500 against sampled edges and fails on bridge_rc for the fixed-point state. No attempt fits three
events with one retry each in 80 cycles (104 cycles at best on buck_dcm). Neither attempt exists in RTL, and the
lane testbench was not run against either. The RTL and the default model were checked unchanged with
`make -C model && GRASSBIRD_NO_PREBUILD=1 python3 -m pytest -q -n 3 tests/test_model.py tests/test_lane.py`
(38 passed, 1 expected failure), and `python3 tools/accuracy.py --windows 100000` without options at commit
8d2238e reproduced the table of 90b482f above digit for digit. The same runs made one commit earlier (99501b7,
which differs only in the wide event delay of attempt 2, unused by these shapes) gave identical tables.

## Fixed-point state of the diode bridge

With attempts 2 and 3, bridge_rc had no cut and no retry left and still placed only 7 of its 40 events within one
gate sample, every diode switching up to 17 ns late. The float lane now takes each part of the lane's fixed-point
arithmetic alone (`--fixed`, commit 7b2ebb2), and with every part it gives the events of the bit-exact model with
`--pipeline90` digit for digit, which a test of the model holds.

```
python3 tools/float_lane.py build/cases/bridge_rc --network tests/cases/bridge_rc/network.yaml \
        --windows 100000 --fixed <parts> --out build/diag/<run>
```

| Parts in fixed point             | Within   | Turn-on (ns)     | Turn-off (ns)    |
|----------------------------------|----------|------------------|------------------|
| none                             | 40 of 40 | -0.05 to +0.06   | -0.07 to +0.01   |
| state-coefficients               | 4 of 40  | -1.27 to +12.21  | +5.93 to +15.46  |
| state-operands                   | 40 of 40 | -1.97 to +1.34   | -2.55 to +5.41   |
| monitor-rows                     | 40 of 40 | -0.21 to +0.03   | -0.08 to +0.07   |
| storage, time, sources, outputs  | 40 of 40 | within 0.07      | within 0.07      |
| all                              | 7 of 40  | -1.29 to +12.04  | +6.63 to +16.97  |

**Cause.** The words of the STATE rows of the two charging sets place the error, and it is a bias. The capacitor
voltage ends every charging interval 0.64 to 0.87 mV above the float lane's, in all ten half-cycles, and the
inductor current error grows through each interval (-0.05 mA at window 14,000 to -0.58 mA at 16,000). In the
inductor row the source and capacitor columns nearly cancel, and their words (83,880 and -83,837 at shift 14) err by
0.19 LSB together, so at 300 V and 10 A the row is 0.58 uA a step too large over the 2,700 steps of an interval.
In the capacitor row the inductor column (114,161) leaves the capacitor and source columns 13 and 9 significant
bits. The 18-bit operands alone give a random walk of up to 5.4 ns, and the monitor rows, storage, time and
sources are below 0.25 ns. The CURV rows and the set with every diode off move no event out of the sample. The
split by row and column was made with a diagnosis script over the float lane, which is not in the repository.

**Generator changes.** None reaches 99 %. Full scales of 50 to 200 A and 400 to 1,000 V place at best 24 of 40,
the words are already rounded to nearest and the cancelling pair already sums to the nearest integer, splitting
the source terms onto a scaled second source leaves 26 of 40 with 18-bit state columns, and the shifts are already
the largest. The bridge needs about four more coefficient bits and 35-bit operands (0.45 ns in a diagnosis run).

**Fix, an RTL option.** Extended state rows (commits 1c48830 and 2b9e8a8) form every STATE row as a fresh
monitor value, from a second group of `w` columns (addresses 16 on) into two shadow accumulators per state and one
combine adder, with no new multiplier, quad or EBR (Lane Alternatives section, extended state rows). The generator
writes them with `--state-rows extended`, and the model runs them with `--extended-state`. The lane RTL does not
implement them, and its own images are unchanged. The cases were regenerated with `python3 tools/cases.py` and
came out byte for byte as before.

```
python3 tools/accuracy.py --windows 100000 --jobs 3
python3 tools/accuracy.py --windows 100000 --jobs 3 --pipeline90 --speculate --extended-state bridge_rc
```

All runs at commit 2b9e8a8. Share within one gate sample against the reference with sampled edges, misses after
it. Before and after without options are the same table digit for digit, also against exact edges.

| Case              | Before, present  | After, present   | Present, extended bridge_rc | Attempts 2 and 3 | Attempts 2 and 3, extended bridge_rc |
|-------------------|------------------|------------------|-----------------------------|------------------|--------------------------------------|
| buck_dcm          | 99.293 % (282)   | 99.293 % (282)   | 99.293 % (282)              | 100.000 % (0)    | 100.000 % (0)                        |
| inverter_rl       | 97.025 % (859)   | 97.025 % (859)   | 97.025 % (859)              | 99.948 % (15)    | 99.948 % (15)                        |
| inverter_rl_dt500 | 73.782 % (7,566) | 73.782 % (7,566) | 73.782 % (7,566)            | 99.588 % (119)   | 99.588 % (119)                       |
| bridge_rc         | 7.500 % (37)     | 7.500 % (37)     | 75.000 % (10)               | 17.500 % (33)    | 100.000 % (0)                        |
| inverter_rl_start | 95.667 % (1,237) | 95.667 % (1,237) | 95.667 % (1,237)            | 99.264 % (210)   | 99.264 % (210)                       |
| full_size         | 0.187 % (12,828) | 0.187 % (12,828) | 0.187 % (12,828)            | 0.187 % (12,828) | 0.187 % (12,828)                     |

```
bridge_rc              100.000 %    0   100.000 %    0          0        0
buck_dcm               100.000 %    0    93.602 % 2551          0        0  below 99 %
5 passed, 1 failed
```

With attempts 2 and 3 and extended rows on bridge_rc the four networks of the requirement meet 99 % against
sampled edges, and the bridge's events lie within 0.24 ns of the reference. buck_dcm still misses against exact
edges (93.602 %), the recorded contradiction. On the present pipeline the bridge keeps the 10 CYCLES cuts after
its pair turn-ons. Extended rows on every network (`--extended-state all`) cost inverter_rl_dt500 158 CYCLES cuts
on the pipeline of attempt 2 (98.794 %), because its slopes come 5 cycles after DECIDE, so they belong only to the
images that need them. Without a cycle budget (`--cycle-budget 255`) bridge_rc gives 17.500 % with plain rows and
100.000 % with extended ones.

The lane testbench passed bit and cycle exact on the lane's own images (`make -C model -j3 && make -C tb/lane
JOBS=3 && GRASSBIRD_NO_PREBUILD=1 python3 -m pytest -q -n 3 tests/test_lane.py tests/test_model.py
tests/test_coefgen.py`: 88 passed, 2 expected failures, full_size in both). Not run: any RTL, synthesis or place and
route of the extended rows, whose cost of about 530 COMB and 520 FF per lane is an estimate, the top-level
testbench, and an extended image on the lane RTL. The model's events table leaves out the costs of extended rows.
