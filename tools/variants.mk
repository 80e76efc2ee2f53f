# RTL variants of the SRAM clock gates that the bench must fail (not in ci)
ifndef DBA_ROOT
DBA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(DBA_ROOT)/flow/config.mk
endif

PYTHON ?= python3
SIM_EXE ?= poppy
CELL_MODEL_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
VARIANTS_BUILD ?= $(DBA_ROOT)/build/gate-variants
VARIANTS_THREADS ?= 4
VARIANTS_JOBS ?= 2
VARIANTS_SEED ?= 1
VARIANTS_TIMEOUT ?= 300

# the gate that loses its closing term, where the clearing of a usage table first meets an open read
VARIANTS_UNCLOSED ?= u_usage_even.1

VARIANTS_SIM = $(SIM_EXE) sim --threads $(VARIANTS_THREADS) --seed $(VARIANTS_SEED) -DFUNCTIONAL -DUNIT_DELAY=\#1 \
  -nospecify --top dba_tb -f
VARIANTS_INPUTS = --rtl "$(VERILOG_FILES)" \
  --models "$(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v" --design $(DBA_ROOT)/design.json \
  --simulate "$(VARIANTS_SIM)" --jobs $(VARIANTS_JOBS) --timeout $(VARIANTS_TIMEOUT)

# the wrapper's own bench, with a reset during an open port 1 read, which no bench run holds
VARIANTS_WRAPPER_SIM = $(SIM_EXE) sim --threads 1 --seed $(VARIANTS_SEED) -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify \
  --top sram_reset_tb -f

VARIANTS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: gate-variants gate-variants-survey

gate-variants:
	$(PYTHON) $(DBA_ROOT)/tests/gates/variants.py $(VARIANTS_INPUTS) --unclosed $(VARIANTS_UNCLOSED) \
	  --wrapper-bench $(DBA_ROOT)/tests/gates/sram_reset_tb.sv --wrapper-simulate "$(VARIANTS_WRAPPER_SIM)" \
	  --work $(VARIANTS_BUILD)

gate-variants-survey:
	$(PYTHON) $(DBA_ROOT)/tests/gates/variants.py $(VARIANTS_INPUTS) --survey --work $(VARIANTS_BUILD)/survey

.DEFAULT_GOAL := $(VARIANTS_DEFAULT_GOAL)
