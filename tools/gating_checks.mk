# enable setup and hold at the clock gates, one mode and one corner a session
# Each corner reads its extracted SPEF, by default the one that clock-spef
# writes, and the target fails if any session fails or stops.
GATE_CHECKS = $(CLOCKS)/gating-checks
GATE_CHECK_MODES ?= func capture
GATE_CHECK_CORNERS ?= slow fast
GATE_CHECK_SPEF_slow = $(or $(CLOCK_SPEF_SLOW),$(CLOCKS)/slow.spef)
GATE_CHECK_SPEF_fast = $(or $(CLOCK_SPEF_FAST),$(CLOCKS)/fast.spef)
# scan_en is held low in func and timed as an input in capture
GATE_CHECK_PINS_func = GATE
GATE_CHECK_PINS_capture = GATE SCE
# CLOCK_GATE_CELLS names the search gate, two lane gates, the register gate
# and the two gates of each of the eight SRAMs
GATE_CHECK_COUNT ?= 20

.PHONY: gating-checks gating-checks-tests

gating-checks:
	@mkdir -p $(GATE_CHECKS)
	@status=0; \
	$(foreach mode,$(GATE_CHECK_MODES),$(foreach corner,$(GATE_CHECK_CORNERS), \
	log=$(GATE_CHECKS)/$(mode)_$(corner).log; \
	CLOCK_MODE=$(mode) CLOCK_CORNER=$(corner) CLOCK_ODB="$(CLOCK_ODB)" CLOCK_DEF="$(CLOCK_DEF)" \
	  CLOCK_LEFS="$(CLOCK_LEFS)" CLOCK_SPEF="$(GATE_CHECK_SPEF_$(corner))" PLATFORM_DIR=$(PLATFORM_DIR) \
	  CLOCK_GATE_PINS="$(GATE_CHECK_PINS_$(mode))" CLOCK_GATE_COUNT=$(GATE_CHECK_COUNT) \
	  $(LAYOUT) $(DBA_ROOT)/scripts/gating_checks.tcl > $$log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) |^gating checks ' $$log || tail -5 $$log; \
	grep -qE '^gating checks .*: PASS$$' $$log || status=1;)) \
	if [ $$status -eq 0 ]; then echo "gating checks: PASS"; else echo "gating checks: FAIL"; fi; \
	exit $$status

# The bad layouts are copies of CLOCK_ODB with estimated parasitics, and
# each case runs the whole target above.
gating-checks-tests:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) $(DBA_ROOT)/tests/gating_checks/run.py --layout "$(LAYOUT)" \
	  --check "$(MAKE) --no-print-directory -f $(DBA_ROOT)/tools/flow.mk gating-checks" \
	  --odb "$(CLOCK_ODB)" --spef-slow "$(GATE_CHECK_SPEF_slow)" --spef-fast "$(GATE_CHECK_SPEF_fast)" \
	  --count $(GATE_CHECK_COUNT) --work $(GATE_CHECKS)-tests
