# ============================================================================
# Makefile  Build, test and release targets of the image
# ============================================================================
# make test      the CI test command (lint, models, testbenches, synthesis, pack)
# make release   every result from committed files: seeds, unit timing,
#                full-length runs, accuracy runs and the bitstream

PYTHON     ?= python3
JOBS       ?= 10
RTL        := $(sort $(wildcard rtl/*/*.sv))
PRIMITIVES := $(sort $(wildcard tb/common/*_model.sv))

.PHONY: test lint synth pack pnr route-once congestion seeds ooc model accuracy long xcheck bitstream flash-image release \
        faults clean netlist-lane netlist-smoke undef lane-restart route-standin

# The netlist tests are marked and left out of CI.
MARKS      := -o "markers=netlist: simulation of the synthesized netlist, outside CI"

test:
	$(PYTHON) -m pytest -q -p no:cacheprovider -n $(JOBS) $(MARKS) -m "not netlist" tests

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module grassbird_top $(PRIMITIVES) $(RTL)

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------
FLOW := $(MAKE) -f flow/flow.mk FLOW_BUILD=build/flow

synth:
	$(FLOW) synth

pack:
	$(FLOW) pins pack

pnr:
	$(FLOW) timing bitstream FLOW_SEED=1

route-once:
	$(FLOW) route-once FLOW_SEED=2

congestion:
	$(FLOW) place-picture congestion FLOW_SEED=1

# Every unit with five lanes, routed to time the units around the lanes in a
# full device (tools/standin_top.py)
STANDIN := build/standin

route-standin:
	mkdir -p $(STANDIN)
	$(PYTHON) tools/standin_top.py --lanes 5 rtl/top/grassbird_top.sv $(STANDIN)/grassbird_top.sv
	FLOORPLAN_MAC_ROWS=1 $(MAKE) -f flow/flow.mk FLOW_BUILD=$(STANDIN)/flow \
	    FLOW_SOURCES="$(filter-out rtl/top/grassbird_top.sv,$(RTL)) $(STANDIN)/grassbird_top.sv" \
	    route-once FLOW_SEED=1 FLOW_THREADS=2

seeds:
	for seed in 1 2 3 4; do $(FLOW) timing FLOW_SEED=$$seed > build/flow/seed$$seed.out 2>&1 & done; wait
	$(PYTHON) tools/seed_summary.py build/flow 1 2 3 4

ooc:
	$(PYTHON) tools/ooc_all.py --jobs $(JOBS)

# Lean lane blocks synthesized and packed alone, with the pair and the
# judgement unit timed out of context on three seeds (tools/lean_blocks.py)
.PHONY: lean-blocks
lean-blocks:
	$(PYTHON) tools/lean_blocks.py --jobs 4 --timing pair,judge

bitstream: pnr

flash-image:
	$(MAKE) -f flow/flash.mk flash-image

# ----------------------------------------------------------------------------
# Models and long runs, outside CI
# ----------------------------------------------------------------------------
model:
	$(MAKE) -f formal/model.mk model

accuracy:
	$(PYTHON) tools/accuracy.py --windows 100000

xcheck:
	GRASSBIRD_XCHECK=1 $(PYTHON) -m pytest -q -p no:cacheprovider -n 2 tests/test_xcheck.py

long:
	GRASSBIRD_LONG=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_top.py
	$(MAKE) -C tb/sdram long

faults:
	$(PYTHON) tools/faults.py run

netlist-lane:
	GRASSBIRD_NO_PREBUILD=1 $(PYTHON) -m pytest -q -p no:cacheprovider -n 4 $(MARKS) -m netlist \
	    -k "memory or lane" tests/test_netlist.py

netlist-smoke:
	GRASSBIRD_NO_PREBUILD=1 $(PYTHON) -m pytest -q -p no:cacheprovider $(MARKS) -m netlist \
	    -k smoke tests/test_netlist.py

# Lane bench from random start values on every seed, and every network
# after every other one
LANE_BENCH    := build/lane_tb/obj/tb_lane
LANE_NETWORKS := buck_dcm bridge_rc inverter_rl inverter_rl_dt500 inverter_rl_start
START_SEEDS   ?= $(shell seq 1 16)

lane-restart:
	$(MAKE) -C model -j3
	$(MAKE) -C tb/lane
	for name in $(LANE_NETWORKS); do test -f build/cases/$$name/image.txt || $(PYTHON) tools/cases.py $$name || exit 1; done
	for seed in $(START_SEEDS); do \
	    for run in "--directed" $(foreach name,$(LANE_NETWORKS),"--case build/cases/$(name) --windows 2000"); do \
	        out=$$($(LANE_BENCH) $$run +verilator+rand+reset+2 +verilator+seed+$$seed); code=$$?; \
	        echo "seed $$seed $$run: $$(echo "$$out" | tail -1)"; test $$code = 0 || exit 1; \
	    done; \
	done
	for before in $(LANE_NETWORKS); do for name in $(LANE_NETWORKS); do test $$before = $$name && continue; \
	    out=$$($(LANE_BENCH) --case build/cases/$$name --after build/cases/$$before --windows 2000); code=$$?; \
	    echo "$$name after $$before: $$(echo "$$out" | tail -1)"; test $$code = 0 || exit 1; \
	done; done

# Undefined-bit sources of the image against their reviewed list, each
# proven by SAT to reach no register or pin, or listed with its argument
undef:
	$(PYTHON) tools/undef_report.py --observe --check tests/cases/undef_reviewed.txt

release: model accuracy long xcheck ooc seeds bitstream flash-image netlist-lane netlist-smoke undef lane-restart

clean:
	rm -rf build/*
