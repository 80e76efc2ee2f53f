include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk

# the idle-threshold change of release 1.3, as patches on the frozen sources and a stage on the frozen layout
ECO_BUILD ?= $(DBA_ROOT)/build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_PATCHES = $(sort $(wildcard $(DBA_ROOT)/eco/*.patch))
ECO_FROZEN_SOURCES = $(sort $(wildcard $(DBA_ROOT)/rtl/*.sv $(DBA_ROOT)/model/*.sv $(DBA_ROOT)/tb/*.sv $(DBA_ROOT)/tb/sram/*.v))
ECO_VERILOG_FILES = $(patsubst $(DBA_ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(VERILOG_FILES))

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/applied

# patched copies of the RTL, the reference model and the testbench; a patch that does not apply fails
$(ECO_STAMPS)/sources.sum: FORCE
	$(call digest,$(ECO_PATCHES) $(ECO_FROZEN_SOURCES),)

$(ECO_SRC)/applied: $(ECO_STAMPS)/sources.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(DBA_ROOT)/rtl $(DBA_ROOT)/model $(DBA_ROOT)/tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$(basename $$patch)"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -s < $$patch \
	    || { echo "eco: $$(basename $$patch) does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	touch $@
