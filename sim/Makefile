# ==========================================================================
# sim/Makefile : Verilator lint and bench builds
# ==========================================================================
# Run from the repository root, for example
#   make -f sim/Makefile lint
#   make -f sim/Makefile bench BENCH=tests/unit/lajes_pmi_smoke_tb.sv
#   make -f sim/Makefile run   BENCH=tests/unit/lajes_pmi_smoke_tb.sv

SIM_BUILD   ?= build/sim
SIM_THREADS ?= 2
VERILATOR   ?= verilator

# package first, then the units and wrappers
SIM_RTL    ?= build/eco/rtl/pmi_pkg.sv $(filter-out %/pmi_pkg.sv,$(sort $(wildcard build/eco/rtl/*.sv)))
SIM_MODELS ?= $(sort $(wildcard tb/models/*.sv))
SIM_TOP    ?= lajes_pmi

BENCH      ?= tests/unit/lajes_pmi_smoke_tb.sv
BENCH_TOP  ?= $(basename $(notdir $(BENCH)))
BENCH_DIR  := $(SIM_BUILD)/$(BENCH_TOP)
BENCH_ARGS ?=

VERILATOR_FLAGS := --timing --assert -Wall -Wno-fatal \
                   --timescale 1ns/1ps -j $(SIM_THREADS)

.PHONY: lint bench run clean

# --------------------------------------------------------------------------
# Lint
# --------------------------------------------------------------------------

lint:
	$(VERILATOR) --lint-only -Wall --timing --top-module $(SIM_TOP) \
	  $(SIM_RTL) $(SIM_MODELS)

# --------------------------------------------------------------------------
# Bench
# --------------------------------------------------------------------------

bench: $(BENCH_DIR)/V$(BENCH_TOP)

$(BENCH_DIR)/V$(BENCH_TOP): $(SIM_RTL) $(SIM_MODELS) $(BENCH)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR) -o V$(BENCH_TOP) \
	  $(SIM_RTL) $(SIM_MODELS) $(BENCH) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

run: bench
	$(BENCH_DIR)/V$(BENCH_TOP) $(BENCH_ARGS)

clean:
	rm -rf $(SIM_BUILD)
