# Release run

## Release 1.0 results at commit 62bc0a8

`make release-results JOBS=6 RELEASE_JOBS=3` was run on a fresh clone of commit 62bc0a8 with an empty HOME,
from 22:00:36 UTC, on a 15-core machine that was also routing six variants of the six-lane image (run 17 of
the place-and-route record), so every wall time below is under that load. The cases, model and lane bench were
built first, then `make pack` and `make test` alone, then the other targets three at a time, with
`make route-standin` beside them from the start. The targets and their results are listed in the following
table, from `build/release/summary.txt` and each target's log.

| Target | Result | Wall s | Figures |
|---|---|---|---|
| release-prepare | pass | 240.7 | cases, bit-exact model and lane bench built |
| pack | pass | 716.6 | 64,762 of 83,640 COMB (77%), 55,266 FF, 187 of 208 DP16KD, 150 of 156 MULT18X18D, 3 of 4 EHXPLLL, 83 of 224 IOLOGIC |
| test | pass | 1,081.1 | 673 passed, 4 skipped, 25 xfailed in 1,020 s on six workers |
| model | pass | 16.5 | host messages 569,226 states, decoder pipeline 5,396 states, no error |
| accuracy | **fail** | 74.0 | 2 passed, 4 failed: buck_dcm 99.293%, inverter_rl 97.025%, inverter_rl_dt500 73.782%, bridge_rc 7.500% within one gate sample (sampled edges), the miss of README known issue 5 |
| coverage | pass | 523.8 | 1,524 of 1,582 RTL lines, 96.3%, against 90% |
| long-sdram | pass | 690.0 | 64.00 MB/s captured and 30.00 MB/s read for 5 s at CL2 and CL3, FIFO high water 224 of 1,024 words, no overflow, no SDRAM violation, longest refresh interval 7.64 us |
| ooc | **fail** | 335.3 | 10 passed, 2 failed: the sampler at 196.04 MHz against 200 on seed 1, and the host bridge, which did not pack (below) |
| xcheck | pass | 535.1 | 3 passed, 1 xfailed: the requirement verdict (no unknown control output after reset) and both planted checks pass, the strict register check stays an expected failure on 6 registers |
| netlist-lane | pass | 407.5 | 28 passed |
| undef | pass | 612.9 | every one of 83 groups reviewed, and the SAT run agrees with every class |
| lane-restart | pass | 291.3 | 116 runs, every one with 0 failed checks |
| faults | pass | 464.4 | 10 of 10 planted faults caught |
| lean-blocks | pass | 71.5 | taken blocks 11,617 COMB, 26 EBR, 24 MULT18 against the lean lane's 7,000 COMB. Pair 164.23 to 172.06 MHz and judgement unit 202.18 to 220.46 MHz on seeds 1 to 3 against 120 |
| long-top | pass | 3,148.9 | 30 passed, 1 xfailed (`three_events_pattern`, README known issue 4). `cases` 64 of 64 checks in 1,572.9 s, `directed` 110 of 113 (the three `three_events_pattern` networks), `cable` 36 of 36 |
| netlist-smoke | pass | 2,391.1 | 4 passed: 32 of 32 checks on the RTL and on the synthesized netlist with equal traces (107 lines), the planted netlist caught (31 of 32) |
| route-standin | **fail** | 10,495.1 | every unit with five lanes routed by router1 in 8,574 s, bitstream packed, solve 84.08, sample 113.17, mem 82.61 and usb 113.44 MHz, no hold violation. The crossing check then stopped with exit 125 (below) |

The whole run took 10,495.2 s and closed with "14 passed, 3 failed: accuracy, ooc, route-standin".

The long top-level runs load the test networks on three lanes, and the 64 MB/s capture with 30 MB/s of readout
is shown in the SDRAM controller's testbench, not at the top level, so this run does not show the stated rates
on six lanes at the top level. The top-level group `rates`, added after this run, shows them in its full-length run at commit
0c0e5bb (60,000 windows on six lanes, capture 64.00 MB/s at the SDRAM pins, readout 49.95 MB/s, Image
Specification, section 19.10). It runs in `make long-top` from that commit on.

The host bridge failed `make ooc` with "Failed to pack flipflop 'usb_wr_n_TRELLIS_FF_Q' with 'syn_useioff' set
into IOLOGIC", because a unit placed alone has no pads for its I/O-cell registers. `flow/ooc.sh` drops the
attribute since commit 65765cb, and the host bridge then met 133 MHz on seeds 1 to 3 (`runs/ooc/README.md`,
Units of release 1.0). The accuracy miss is the known one and was expected. The stand-in's crossing check reloads the routed design to
write its SDF, and nextpnr's packer then moved the usb PLL to the PLL site of its input pad and found no site for
PLL B. Since commit c58667a each PLL is held at its routed site on reload, and the check of this route passes
(run 17 of the place-and-route record).

Not run in this release run: `make release` (seeds, bitstream and flash image), because the six-lane image with
every unit does not route within a session (run 17 of the place-and-route record).

## Targets run again after the quantity, snapshot, lane and crossing mends (commit 6487a8e)

Commit 6487a8e changed the solver lane (the quantity tail commits four cycles after `output_valid` and a boundary
count lands in the next step record, a pass of width 0 completes, OVERFLOW keeps a count of waiting drops), the
quantity snapshot (three banks a slot), and every crossing block (each half reset by its own domain and closed on
its own clock through `crossing_gate`). The targets whose inputs these changes touch were run again with
`python3 tools/release.py --jobs 5 --beside route-standin --first release-prepare --first pack long-top coverage
xcheck ooc netlist-lane+netlist-smoke undef lane-restart faults` in a working tree of that commit, from 18:53:33
UTC, not on a clean clone, after `make test` had built the cases, the model, the testbenches and the packed
image in the same tree. The results are given in the following table.

| Target | Result | Wall s | Figures |
|---|---|---|---|
| pack | pass | 1.3 | packed by `make test` of the same tree: 65,354 of 83,640 COMB (78%), 55,142 FF, 187 DP16KD, 150 MULT18X18D |
| ooc | **fail** | 191.7 | 11 passed, 1 failed: the samplers at 199.64 MHz against 200 on seed 1 (run record Units after the crossing-block gates) |
| xcheck | pass | 260.4 | 3 passed, 1 xfailed, the same 6 registers of the strict check as at 62bc0a8 |
| netlist-lane | pass | 372.4 | 28 passed |
| lane-restart | pass | 215.5 | 116 runs, every one with 0 failed checks |
| undef | pass | 324.5 | every one of 83 groups reviewed, and the SAT run agrees with every class |
| coverage | pass | 529.7 | 1,541 of 1,599 RTL lines, 96.4% |
| faults | pass | 329.7 | 10 of 10 planted faults caught |
| netlist-smoke | pass | 1,828.0 | 4 passed: 32 of 32 checks on the RTL and the netlist, traces equal (107 lines), planted netlist 31 of 32 |
| long-top | pass | 4,339.4 | 37 passed, 1 xfailed (`three_events_pattern`). `cases` 64 of 64 (1,259.9 s), `directed` 110 of 113, `cable` 36 of 36, `rates` 134 of 134 (1,256.2 s), `snapshot` 57 of 57, `quantities` 53 of 53 |
| route-standin | **fail** | 6,969.1 | routed by router1 in 5,903 s, bitstream packed; the crossing check found three unlisted paths into a `reset_sync` flop that synthesis had renamed, and passes since commit 838c6eb (run 18 of the place-and-route record) |

In the long `rates` run every one of 1,474,560 captured words equals the lane models at the step each lane held
at the take, with 16 stale record steps, each after a step that the model publishes after phase 84. The run of
commit 97e0292 with the lane mend alone had 8 words of stale lanes apart in 6 steps, and that of 0c0e5bb before
both mends 16 words in 12 steps and 28 stale steps, 12 of them after steps that published in time but committed
in the snapshot phase. At 97e0292 and 6487a8e each of the 16 stale steps follows a late step, so no step that
published in time missed its snapshot.

The sampler miss was mended at commit f7da435 with a registered full flag for the record FIFOs, and `make ooc`
there passed 12 of 12 units. The other targets were not run again at f7da435, whose only RTL change is that flag
in the samplers' FIFOs, and `make test` passed there (721 passed, 4 skipped, 25 xfailed). Not run again:
`model`, `accuracy`, `long-sdram` and `lean-blocks`, whose inputs did not change. The whole run took 6,969 s and
closed with "10 passed, 2 failed: ooc, route-standin".
