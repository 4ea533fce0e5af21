# Netlist simulation and start values

The smoke test runs a host session at the device pins on the RTL, on the synthesized netlist of the whole image
and on a planted netlist, and compares the RTL and netlist traces line for line (`make netlist-smoke`). The
lane netlist (`synth_ecp5 -nowidelut`, `write_verilog`) runs in the lane testbench on every directed case and
five networks (`make netlist-lane`). The runs are listed in the following table.

| Target | RTL or commit | Result | Time |
|---|---|---|---|
| `make netlist-smoke` | RTL of commit 1623027 | 4 passed | 442 s |
| `make netlist-lane` | lane RTL unchanged since commit 18a18a2 | 27 passed on three workers | 419 s |
| `make netlist-smoke` | RTL of commit f89a09e | 4 passed, with its synthesis and builds | 3,709 s |
| `make netlist-lane` | RTL of commit f89a09e | 27 passed | 638 s |
| `make netlist-lane` | commit 881d609, `band_edge` added | 28 passed, lane netlist from the build folder | 154 s |
| `make netlist-smoke` | commit 0047b24 (RTL of 7d977a1) | 4 passed | 3,602 s |
| `make netlist-smoke` | commit b7725c1 | 4 passed | 3,978 s |

Both smoke runs of commits 1623027 and 0047b24 use the project's MULT18X18D and DP16KD models, so neither is
checked against a model of the tools (`runs/lane_smoke/README.md`).

## Smoke test on the netlist, RTL of commits 1623027 and f89a09e

The smoke test on the synthesized netlist now runs (`make netlist-smoke`, RTL of commit 1623027): the host
session at the pins passes 32 of 32 checks on the RTL and on the netlist, and its trace (100 load pulses with
their times and the words of lanes 0 and 1, counters, status and register reads, 107 lines) is the same on both.
With DAC data pin 0 held at zero in the netlist it fails `buck_dcm.dac_words_change`. pytest gave 4 passed in
442 s. `make netlist-lane` (lane RTL unchanged since commit 18a18a2) gave 27 passed in 419 s on three workers.
`make netlist-smoke` on the RTL of commit f89a09e (every unit after the area work, 32-bit `LEG_PAIRS`) gave 4
passed in 3,709 s with its synthesis and builds, and `make netlist-lane` on the same RTL (the lane after both
area cuts) gave 27 passed in 638 s. At commit 881d609, with the directed case `band_edge` added to the lane list,
`make netlist-lane` gave 28 passed in 154 s, with the lane netlist of the unchanged lane sources taken from the
build folder.

The first netlist run failed because the sampler's shoot-through loop read a fourth leg pair from above bit 23
of `LEG_PAIRS`, which Verilator reads as zero and synthesis leaves undefined, so every on-edge of gate 0 of
buck_dcm was flagged as a shoot-through (commit 1623027 limited the loop to the register's three pairs, and
commit f89a09e widened `LEG_PAIRS` to the four pairs of the Interface Reference). At that commit the RTL session
trace is unchanged, `tests/test_top.py` gives 25 passed and 1 expected failure (273 s) and `tests/test_io.py`
passes.

## One DAC frame more on the RTL, commits 7d977a1 and 0047b24

The session counts 606 DAC frames on the RTL and 605 on the netlist. The extra frame of the RTL comes before
the end of power-up (6 frames against 5, with 5 load pulses on both), and from there frames and load pulses
agree one for one, so the difference lies in the start-up state before the resets release (Verilator starts RTL
registers at zero, the netlist flip-flops at their set or reset value).

The extra frame is the first rise of `dac_cs_n`. The chip select bit of the frame control's `pin_register`
(`dac_outputs`) resets to 1, and Verilator starts it at 0. `rst_mem_n` is low from time zero and never falls, so
the asynchronous reset acts only at the first mem clock edge, before the board reset releases, and the DAC model
of the bench counts that rise of chip select as the end of a frame. The netlist's flip-flop model starts at its
set value. On the RTL of commit 7d977a1, the RTL session built with `make -C tb/netlist BUILD=$PWD/build/xinit
X_INITIAL=unique $PWD/build/xinit/smoke_rtl/Vgrassbird_top` counts 6 frames at the end of power-up with every
register at zero (`+verilator+rand+reset+0`) and 5 with every register at one (`+verilator+rand+reset+1`). A copy
of the RTL in which only this register starts at 1 counts 5 frames with every other register at zero, and its
trace equals that of the unchanged RTL line for line.

In the device no frame can leave before the mem reset releases. `rst_mem_n` comes from a synchronizer cleared by
`rst_n_ext & pll_b_lock`, so it is low until the mem PLL locks, whatever the flip-flops start with. While it is
low the asynchronous reset holds chip select and the load line high, the data and serial clock pins low, and
`framing`, `bit_select` and `mem_aligned` at their reset values. The register has its reset, so the difference is
harmless and the RTL is unchanged.

`make netlist-smoke` at commit 0047b24 (the RTL of commit 7d977a1, its session built with the gain collision
check of the Verification chapter, section Gain RAM collisions) gave 4 passed in 3,602 s, with 32 of 32 checks on
the RTL and on the netlist, traces equal (107 lines), 606 frames on the RTL and 605 on the netlist, and the
planted netlist failing `buck_dcm.dac_words_change`. Random start values (`+verilator+rand+reset+2`, seeds 1 to
8) give 6 frames in three runs and 5 in three.

## Smoke session from random start values, commits 881d609 to a58c71a

The smoke session's load skips zero coefficient and topology words, because a lane memory is zero after
configuration, and Verilator starts those memories at random. The RTL session, built with `make -C tb/netlist
BUILD=$PWD/build/xtop X_INITIAL=unique $PWD/build/xtop/smoke_rtl/Vgrassbird_top`, was run on seeds 1 to 16 at
commit 881d609 and with `--full-load` at commit 9751556. Without it, buck_dcm fails `dac_words_change` or
`events` on seeds 1, 6, 7, 9, 11, 14 and 15, and a lane latches an invalid vector fault on seeds 7, 13 and 15.
With it, only seed 6 still fails a lane check, where buck_dcm counts no gate event and none of its four words
moves.

A copy of the session in the build folder that reads the interlock unit's FAULTS and GATES_OFF after the link
opens (at commit 5eda839, zero words skipped) reads 0x13 in both on seed 6 and zero on seeds 7 and 8, so on that
seed the gates of lanes 0, 1 and 4 are held off. Those latches have no reset by design, start clear at
configuration and hold their value until the host clears them, so under a random start they keep the random
value.

Two start-up failures of that session came from start values the device cannot have (commit a58c71a). Seeds 2
and 4 stopped at 103 ns on the lane's `counter event lost` check, because Verilator started each lane's
`lane_reset` flop at 0 and its asynchronous set acts only at the first solve edge, so the lane's first cycle ran
out of reset over random counter flops. The device starts that flop at its set value and holds it until PLL A
locks, so the check now arms on the first cycle with `rst` high. Seeds 1, 3, 5, 6, 10, 11 and 13 failed
`sdram.commands_and_pins` at 0 or 100 ns, because the ODDRX1F model's two halves started at 1 and showed a
rising edge of `sdram_clk` while the pad registers held their start values. The device starts those flops clear,
and so does the model now.

On seeds 1 to 16 at that commit the session no longer stops or fails the SDRAM check. With zero words skipped,
buck_dcm fails `dac_words_change` or `events` on seeds 1, 2, 6, 7, 9, 11, 14 and 15, and with `--full-load`
only seed 6 fails, on the interlock latches. Each check still fails on a planted fault in a build-folder copy (a
kept `count_pending` stops the run at 11.13 ms, a pad flop reset to 1 fails the SDRAM check at 105 ns).

The lane testbench from random start values and after another network is recorded in `runs/lane/README.md`.
