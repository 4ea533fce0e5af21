# ============================================================================
# smoke.mk  Host bridge smoke test under Verilator
# ============================================================================

HOST_BUILD   ?= build/host/tb
HOST_SOURCES := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/host/*.sv))
HOST_VFLAGS  := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_host_bridge

.PHONY: host-smoke host-smoke-planted

host-smoke:
	@mkdir -p $(HOST_BUILD)
	verilator $(HOST_VFLAGS) -Mdir $(HOST_BUILD)/obj $(HOST_SOURCES) tb/host/tb_host_bridge.sv
	$(HOST_BUILD)/obj/Vtb_host_bridge > $(HOST_BUILD)/smoke.log 2>&1 || { cat $(HOST_BUILD)/smoke.log; exit 1; }
	@grep FAIL $(HOST_BUILD)/smoke.log || true
	grep -q "^PASS tb_host_bridge" $(HOST_BUILD)/smoke.log

# The decoder with its retry replay removed must fail the smoke test.
host-smoke-planted:
	@mkdir -p $(HOST_BUILD)/planted
	sed 's/assign resend = frame_retry &/assign resend = 1'"'"'b0 \& frame_retry \&/' \
	    rtl/host/request_decoder.sv > $(HOST_BUILD)/planted/request_decoder.sv
	! cmp -s rtl/host/request_decoder.sv $(HOST_BUILD)/planted/request_decoder.sv
	verilator $(HOST_VFLAGS) -Mdir $(HOST_BUILD)/planted/obj \
	    $(filter-out rtl/host/request_decoder.sv,$(HOST_SOURCES)) $(HOST_BUILD)/planted/request_decoder.sv \
	    tb/host/tb_host_bridge.sv
	$(HOST_BUILD)/planted/obj/Vtb_host_bridge > $(HOST_BUILD)/planted/smoke.log 2>&1 || true
	@grep FAIL $(HOST_BUILD)/planted/smoke.log
	! grep -q "^PASS tb_host_bridge" $(HOST_BUILD)/planted/smoke.log
