# ============================================================================
# Makefile  Verilator build of the top-level testbench
# ============================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD     ?= $(ROOT)/build/top_tb
COVERAGE  ?= 0
JOBS      ?= 3

VARIANT   := $(if $(filter 1,$(COVERAGE)),coverage,plain)
OBJ       ?= $(BUILD)/obj_$(VARIANT)
BINARY    := $(OBJ)/Vgrassbird_top

RTL       := $(sort $(wildcard $(ROOT)/rtl/*/*.sv))

MODELS    := $(wildcard $(ROOT)/tb/top/sim_models/*.sv) \
             $(filter-out %/ehxplll_model.sv,$(wildcard $(ROOT)/tb/common/*_model.sv))
TESTBENCH := $(wildcard $(ROOT)/tb/top/*.cpp)
LIBRARY   := $(ROOT)/model/arithmetic.cpp $(ROOT)/model/lane.cpp $(ROOT)/model/files.cpp \
             $(ROOT)/tb/common/sdram_model.cpp $(ROOT)/tb/common/spi_flash_model.cpp
HEADERS   := $(wildcard $(ROOT)/tb/top/*.h) $(ROOT)/model/grassbird_model.h \
             $(ROOT)/tb/common/sdram_model.h $(ROOT)/tb/common/spi_flash_model.h

VFLAGS    := --cc --exe --build --timing -j $(JOBS) --top-module grassbird_top \
             --timescale 1ps/1ps --pins-inout-enables -O3 --x-assign fast --x-initial fast \
             +define+GAIN_COLLISION_CHECK +define+SNAPSHOT_COLLISION_CHECK -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
             --output-split 4000 --output-split-cfuncs 400 \
             -CFLAGS "-std=c++17 -I$(ROOT)/tb/top -I$(ROOT)/tb/common -I$(ROOT)/model" \
             -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
             $(if $(filter 1,$(COVERAGE)),--coverage-line,)

all: $(BINARY)

$(BINARY): $(RTL) $(MODELS) $(TESTBENCH) $(LIBRARY) $(HEADERS) $(ROOT)/tb/top/probes.vlt $(ROOT)/tb/top/Makefile
	mkdir -p $(OBJ)
	rm -f $(addprefix $(OBJ)/,$(notdir $(TESTBENCH:.cpp=.o) $(LIBRARY:.cpp=.o)))
	verilator $(VFLAGS) -Mdir $(OBJ) $(ROOT)/tb/top/probes.vlt $(MODELS) $(RTL) $(TESTBENCH) $(LIBRARY) \
	    > $(OBJ)/verilator.log 2>&1 || (tail -40 $(OBJ)/verilator.log; exit 1)

clean:
	rm -rf $(BUILD)/obj_*

.PHONY: all clean
