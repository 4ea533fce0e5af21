# Lane testbench runs

The lane testbench runs the lane RTL bit and cycle exact against the bit-exact model on the directed cases and
on 2,000 windows of each of five networks. The runs recorded here decided what the lane results depend on at
start-up and on a load over another network, and what the directed case `band_edge` adds.

| Run | Commit | Result | Time |
|---|---|---|---|
| random start values, seeds 1 to 16, by hand | 9751556 | 96 runs passed | -- |
| `make lane-restart` (seeds 1 to 16 and 20 network pairs) | 0712e6b | 116 runs, 0 failed | 5 min 30 s |
| `tests/test_lane.py`, `-n 1` | c42c2ce (RTL of 896bdf2) | 32 passed, 1 expected failure (full_size) | 129 s |
| top-level group `reload`, CI length | d4a909d | 67 of 67 checks | 13 s |
| top-level group `reload`, `--full-load` long run | d4a909d | 67 of 67 checks | 741 s |

## Random start values and loads without a reset, commits 881d609 to 0712e6b

Random start values (`+verilator+rand+reset+2`) are not the starts of the device, whose flip-flops start at
their set or reset value and whose block RAMs hold their initial contents, but a lab loads one network after
another without a power cycle, so the lane results were traced from them (RTL of commit 881d609). The lane
testbench passes every directed case and the five networks of 2,000 windows from random start values on seeds 1
to 16 (96 runs by hand at commit 9751556, and again in `make lane-restart` at commit 0712e6b, which took 5 min
30 s with the pairs), and each of the five networks loaded after each of the others, halted and without a reset,
gives the steps of a fresh load (20 pairs and the directed case `load_after_load`). No lane result therefore
depends on a register or memory that neither the reset nor the load writes. CI runs seeds 1 and 2 and two
network pairs.

With every register at one, every event counter reads one too many (so bridge_rc counts one event).
`update_write` and `update_index` then start at 1 and 15, and the first clock edge writes one into entry 15 of
`counter_memory`, the zero entry from which a cleared counter is read. The reset of `update_write` acts at that
edge and not before it. The device starts the flop at zero, and after the first edge entry 15 is never written,
because no event or register read selects a counter above 12. The RTL is therefore unchanged.

## Reload through the host link, commit d4a909d

The top-level group `reload` (commit d4a909d) loads buck_dcm over a halted bridge_rc on lane 0 through the host
link without a reset, writing every word where the two images differ, zeros included, and matches a fresh load
of buck_dcm on lane 1 and the fresh model (67 of 67 checks in 13 s, and in 741 s with every word written in the
long run with `--full-load`). Its planted run `reload_zeros`, a reload that skips zero words, fails five checks.
At commit d4a909d `tests/test_top.py` gave 28 passed and 1 expected failure in 170 s, and `make netlist-smoke`
at commit b7725c1 gave 4 passed in 3,978 s. Note that a host that skips zero words on a second load keeps the
words of the first network, so a reload must write the whole image.

## Directed case band_edge, commits 7a77615, 5a1e208 and c42c2ce

The directed lane case `band_edge` puts a monitor at exactly `|y0| = BAND` through a fresh row of shift 0 whose
sum is odd, so a `<` in place of `<=` and a low bit tied to zero (the faults that the lane tests missed at
commits 7a77615 and 5a1e208, `runs/ooc/README.md`, Lane datapath area) now each fail a lane test, and a check
bound into the lane testbench stops every lane test on a launch during a run. At commit c42c2ce (RTL of 896bdf2)
`tests/test_lane.py` gave 32 passed and 1 expected failure (full_size) in 129 s with `GRASSBIRD_NO_PREBUILD=1
python3 -m pytest -q -p no:cacheprovider -n 1`.
