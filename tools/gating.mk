# clock gating: the gated RTL against a copy with every gate open, and the closed share of each gate
ifndef DBA_ROOT
DBA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(DBA_ROOT)/flow/config.mk
endif

PYTHON ?= python3
SIM_EXE ?= poppy
CELL_MODEL_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
GATING_BUILD ?= $(DBA_ROOT)/build/gating
GATING_THREADS ?= 4
GATING_JOBS ?= 2
GATING_SEED ?= 1
GATING_TIMEOUT ?= 300
GATING_RUNS ?= 12
GATING_CLOSED_MIN ?= 80
# each SRAM gate has its own least closed share, the planned share less ten points
GATING_SRAM_LIMITS ?= $(DBA_ROOT)/tests/gating/sram_gate_limits.csv
GATING_GATE_COUNT ?= 20
GATING_MIN_FRAMES ?= 3
GATING_MODELS = $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v
GATING_SIM = $(SIM_EXE) sim --threads $(GATING_THREADS) --seed $(GATING_SEED) -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify \
  --top dba_tb -f
GATING_INPUTS = --rtl "$(VERILOG_FILES)" --models "$(GATING_MODELS)" --design $(DBA_ROOT)/design.json \
  --simulate "$(GATING_SIM)" --timeout $(GATING_TIMEOUT)
GATING_GATES = --gates "$(CLOCK_GATE_CELLS)" --gate-count $(GATING_GATE_COUNT)
GATING_LIMITS = --min-closed $(GATING_CLOSED_MIN) --sram-gates "$(SRAM_GATE_CELLS)" --sram-limits $(GATING_SRAM_LIMITS) \
  --min-frames $(GATING_MIN_FRAMES) $(GATING_GATES)

# the including makefile keeps its default goal, wherever the include stands
GATING_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: gating-compare gating-compare-tests gate-activity gate-activity-tests

gating-compare:
	$(PYTHON) $(DBA_ROOT)/tests/gating/compare.py $(GATING_INPUTS) --jobs $(GATING_JOBS) --runs $(GATING_RUNS) \
	  $(GATING_GATES) --work $(GATING_BUILD)/compare

gating-compare-tests:
	$(PYTHON) $(DBA_ROOT)/tests/gating/run.py compare $(GATING_INPUTS) --jobs $(GATING_JOBS) $(GATING_GATES) \
	  --sram-gates "$(SRAM_GATE_CELLS)" --work $(GATING_BUILD)/compare-tests

gate-activity:
	$(PYTHON) $(DBA_ROOT)/tests/gating/activity.py $(GATING_INPUTS) $(GATING_LIMITS) --work $(GATING_BUILD)/activity

gate-activity-tests:
	$(PYTHON) $(DBA_ROOT)/tests/gating/run.py activity $(GATING_INPUTS) $(GATING_LIMITS) \
	  --work $(GATING_BUILD)/activity-tests

.DEFAULT_GOAL := $(GATING_DEFAULT_GOAL)
