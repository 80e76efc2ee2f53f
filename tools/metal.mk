include $(dir $(lastword $(MAKEFILE_LIST)))finish.mk

# release 1.5: the abandonment term as a metal-only change on the finished release 1.4 layout
METAL_BUILD ?= $(DBA_ROOT)/build/metal
METAL_SRC = $(METAL_BUILD)/src
METAL_STAMPS = $(METAL_BUILD)/stamps
METAL_PATCHES = $(addprefix $(DBA_ROOT)/eco/abandonment_,rtl.patch tb.patch)
METAL_VERILOG_FILES = $(patsubst $(DBA_ROOT)/rtl/%,$(METAL_SRC)/rtl/%,$(VERILOG_FILES))

.PHONY: metal-sources

metal-sources: $(METAL_SRC)/applied

# the sources of release 1.3 with the patches of release 1.5 on top
$(METAL_STAMPS)/sources.sum: $(ECO_SRC)/applied FORCE
	$(call digest,$(ECO_PATCHES) $(ECO_FROZEN_SOURCES) $(METAL_PATCHES),)

$(METAL_SRC)/applied: $(METAL_STAMPS)/sources.sum
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	  echo "applying $$(basename $$patch)"; \
	  patch -d $(METAL_SRC) -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -s < $$patch \
	    || { echo "metal: $$(basename $$patch) does not apply"; rm -rf $(METAL_SRC); exit 1; }; \
	done
	touch $@

# synthesis of the patched RTL with the frozen script, for the proofs and the sign-off's equivalence check
METAL_NETLIST = $(METAL_BUILD)/synth/$(DESIGN_NAME).v

.PHONY: metal-synth

metal-synth: $(METAL_NETLIST)

$(METAL_STAMPS)/synth.sum: $(METAL_SRC)/applied $(VIEWS_DIR)/views.done FORCE
	$(call digest,$(SDC_FILE) $(SLOW_LIB_FILES) $(ADDITIONAL_LEFS) $(DBA_ROOT)/tools/synth.tcl $(METAL_VERILOG_FILES),$(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(METAL_NETLIST): $(METAL_STAMPS)/synth.sum
	@mkdir -p $(dir $@) $(METAL_BUILD)/reports
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(METAL_BUILD)/reports NUM_CORES=$(NUM_CORES) \
	  SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	  VERILOG_FILES="$(METAL_VERILOG_FILES)" SDC_FILE=$(SDC_FILE) SDC_READ_DIRS="$(SDC_READ_DIRS)" \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) TMPDIR=/tmp \
	  $(SYNTH_EXE) $(DBA_ROOT)/tools/synth.tcl > $(METAL_BUILD)/reports/synth.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/reports/synth.log; rm -f $@; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(METAL_BUILD)/reports/synth.log || true

# the plan: the term's cone in the release 1.4 netlist, the spare gates and nets that rebuild it, their slew at ss
# on the planned routes, and the proof that the edited netlist equals the new synthesis
METAL_PLAN = $(METAL_BUILD)/plan
METAL_SPEF_SLOW = $(FINISH_TIMING)/filled_slow.spef
METAL_PLAN_INPUTS = $(METAL_NETLIST) $(FINISH_NETLIST) $(FINISH_DEF) $(DBA_ROOT)/flow/metal/plan.py \
  $(wildcard $(DBA_ROOT)/flow/eco/*.py)

.PHONY: metal-plan

metal-plan: $(METAL_PLAN)/edits.txt

$(METAL_STAMPS)/plan.sum: $(METAL_STAMPS)/synth.sum $(FINISH_DEF) $(METAL_SPEF_SLOW) FORCE
	$(call digest,$(METAL_PLAN_INPUTS) $(METAL_SPEF_SLOW),)

# the loads of the existing nets come from the extraction of the finished
# layout at ss that the fill-timing table uses
$(METAL_PLAN)/edits.txt: $(METAL_STAMPS)/plan.sum | $(METAL_NETLIST)
	@mkdir -p $(METAL_PLAN)
	$(PYTHON) $(DBA_ROOT)/flow/metal/plan.py --new $(METAL_NETLIST) --database $(FINISH_NETLIST) --def $(FINISH_DEF) \
	  --lef $(SC_LEF) --liberty $(SLOW_LIB_FILES) --spef $(METAL_SPEF_SLOW) \
	  --edits $@.new --report $(METAL_PLAN)/report.json > $(METAL_PLAN)/plan.log 2>&1 \
	  || { cat $(METAL_PLAN)/plan.log; exit 1; }
	cat $(METAL_PLAN)/plan.log
	mv $@.new $@
