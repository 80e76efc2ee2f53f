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
