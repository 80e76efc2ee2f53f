# enable setup and hold at the clock gates, one corner a session
# Each corner reads its extracted SPEF, by default the one that clock-spef
# writes, and the target fails if either corner fails or stops.
GATE_CHECKS = $(CLOCKS)/gating-checks
GATE_CHECK_MODE ?= func
GATE_CHECK_CORNERS ?= slow fast
GATE_CHECK_SPEF_slow = $(or $(CLOCK_SPEF_SLOW),$(CLOCKS)/slow.spef)
GATE_CHECK_SPEF_fast = $(or $(CLOCK_SPEF_FAST),$(CLOCKS)/fast.spef)

.PHONY: gating-checks

gating-checks:
	@mkdir -p $(GATE_CHECKS)
	@status=0; \
	$(foreach corner,$(GATE_CHECK_CORNERS), \
	log=$(GATE_CHECKS)/$(GATE_CHECK_MODE)_$(corner).log; \
	CLOCK_MODE=$(GATE_CHECK_MODE) CLOCK_CORNER=$(corner) CLOCK_ODB="$(CLOCK_ODB)" CLOCK_DEF="$(CLOCK_DEF)" \
	  CLOCK_LEFS="$(CLOCK_LEFS)" CLOCK_SPEF="$(GATE_CHECK_SPEF_$(corner))" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT) $(DBA_ROOT)/scripts/gating_checks.tcl > $$log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) |^gating checks ' $$log || tail -5 $$log; \
	grep -qE '^gating checks .*: PASS$$' $$log || status=1;) \
	if [ $$status -eq 0 ]; then echo "gating checks: PASS"; else echo "gating checks: FAIL"; fi; \
	exit $$status
