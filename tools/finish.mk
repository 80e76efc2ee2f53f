include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
include $(DBA_ROOT)/tools/layout_checks.mk

# spare cells, decaps and metal fill, as a stage on the routed layout
FINISH_BUILD ?= $(DBA_ROOT)/build/finish
FINISH_STAMPS = $(FINISH_BUILD)/stamps
FINISH_PLAN = $(FINISH_BUILD)/plan
FINISH_RESULTS = $(FINISH_BUILD)/results
FINISH_REPORTS = $(FINISH_BUILD)/reports
FINISH_PLACED_ODB = $(FINISH_RESULTS)/placed.odb
FINISH_PLACED_DEF = $(FINISH_BUILD)/def/placed.def
FINISH_ODB = $(FINISH_RESULTS)/finish.odb
FINISH_DEF = $(FINISH_BUILD)/def/$(DESIGN_NAME)_finish.def
FINISH_NETLIST = $(FINISH_BUILD)/final/$(DESIGN_NAME).v
FINISH_GDS = $(FINISH_BUILD)/gds/$(DESIGN_NAME).gds
FINISH_PLACED_GDS = $(FINISH_BUILD)/gds/placed.gds
FINISH_CHAIN_FILE = $(FINISH_BUILD)/scan/chains.txt
FINISH_THREADS ?= 8
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FINISH_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
FINISH_EF_CELLS = sky130_ef_sc_hd__decap_12
FINISH_KIT_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
FINISH_FILL_CELLS ?= sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

.PHONY: finish-plan finish-layout finish-reports finish-density finish-fill-check

# plan: the start's density in tiles, the spare clusters and the decap budget
finish-plan: $(FINISH_PLAN)/spares.tcl

$(FINISH_STAMPS)/plan.sum: $(STAMPS)/final.sum FORCE
	$(call digest,$(STAMPS)/final.sum $(DBA_ROOT)/flow/finish/plan.py $(DBA_ROOT)/scripts/layer_density.py \
	  $(DBA_ROOT)/scripts/check_floorplan.py,)

# The start is under the density minimums, so the measurement's exit 1 is
# expected here. Exit 2 means that it could not measure.
$(FINISH_PLAN)/spares.tcl: $(FINISH_STAMPS)/plan.sum | $(GDS) $(DEFS)/6_final.def
	@mkdir -p $(FINISH_PLAN)
	$(KLAYOUT_PYTHON) $(DBA_ROOT)/scripts/layer_density.py $(GDS) --threads $(FINISH_THREADS) \
	  --tiles-csv $(FINISH_PLAN)/tiles.csv > $(FINISH_PLAN)/start_density.txt; \
	  code=$$?; cat $(FINISH_PLAN)/start_density.txt; test $$code -le 1
	$(PYTHON) $(DBA_ROOT)/flow/finish/plan.py --def $(DEFS)/6_final.def --lef $(FINISH_LEFS) --tiles $(FINISH_PLAN)/tiles.csv \
	  --spares $@.new --decaps $(FINISH_PLAN)/decaps.tcl --keepout $(FINISH_PLAN)/keepout.tcl \
	  --report $(FINISH_PLAN)/plan.json | tee $(FINISH_PLAN)/plan.log
	mv $@.new $@

# the cell LEF that the sign-off reads: the platform's, with the kit's own
# class for the ef decap, which the platform calls a block
FINISH_SIGNOFF_LEF = $(FINISH_BUILD)/views/sky130_fd_sc_hd_merged.lef
KIT_EF_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef

$(FINISH_SIGNOFF_LEF): $(SC_LEF) $(KIT_EF_LEF) $(DBA_ROOT)/scripts/kit_lef_class.py
	@mkdir -p $(dir $@)
	$(PYTHON) $(DBA_ROOT)/scripts/kit_lef_class.py --platform $(SC_LEF) --kit $(KIT_EF_LEF) --out $@.new
	mv $@.new $@

# the stage, first session: spares placed among the locked start cells, their
# tie nets and clock connections made; the changed nets lose their wires
finish-layout: $(FINISH_DEF) $(FINISH_GDS) $(FINISH_CHAIN_FILE) $(FINISH_SIGNOFF_LEF)

FINISH_SPARES_ODB = $(FINISH_RESULTS)/spares.odb
FINISH_SPARES_DEF = $(FINISH_BUILD)/def/spares.def
FINISH_CHANGED = $(FINISH_REPORTS)/changed_nets.txt
FINISH_SCRATCH_DEF = $(FINISH_BUILD)/def/scratch.def
FINISH_ROUTED_DEF = $(FINISH_BUILD)/def/scratch_routed.def
FINISH_ROUTES_DEF = $(FINISH_BUILD)/def/spares_routed.def

$(FINISH_STAMPS)/spares.sum: $(FINISH_STAMPS)/plan.sum FORCE
	$(call digest,$(FINISH_STAMPS)/plan.sum $(DBA_ROOT)/flow/finish/finish.tcl,$(LAYOUT_OVERRIDES))

$(FINISH_SPARES_DEF): $(FINISH_STAMPS)/spares.sum | $(FINISH_PLAN)/spares.tcl $(DEFS)/6_final.def
	@mkdir -p $(FINISH_RESULTS) $(dir $@) $(FINISH_REPORTS)
	FINISH_START_ODB=$(RESULTS)/6_final.odb FINISH_SPARES=$(FINISH_PLAN)/spares.tcl FINISH_KEEPOUT=$(FINISH_PLAN)/keepout.tcl \
	  FINISH_SPARES_ODB=$(FINISH_SPARES_ODB) FINISH_SPARES_DEF=$@.new FINISH_ADDED=$(FINISH_REPORTS)/added_cells.txt \
	  FINISH_CHANGED=$(FINISH_CHANGED) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(FINISH_THREADS) $(DBA_ROOT)/flow/finish/finish.tcl \
	  > $(FINISH_REPORTS)/finish.log 2>&1 || { tail -30 $(FINISH_REPORTS)/finish.log; exit 1; }
	grep -E '^finish:|DPL-' $(FINISH_REPORTS)/finish.log || true
	mv $@.new $@

# second session, in scratch: the changed nets are routed with every other
# net held as fixed metal, and their routing is taken out
$(FINISH_STAMPS)/routes.sum: $(FINISH_STAMPS)/spares.sum FORCE
	$(call digest,$(FINISH_STAMPS)/spares.sum $(DBA_ROOT)/flow/finish/hold_nets.py $(DBA_ROOT)/flow/finish/route.tcl,$(LAYOUT_OVERRIDES))

$(FINISH_ROUTES_DEF): $(FINISH_STAMPS)/routes.sum $(FINISH_SPARES_DEF)
	$(PYTHON) $(DBA_ROOT)/flow/finish/hold_nets.py hold --def $(FINISH_SPARES_DEF) --changed $(FINISH_CHANGED) \
	  --lef $(TECH_LEF) --out $(FINISH_SCRATCH_DEF)
	FINISH_LEFS="$(FINISH_LEFS)" FINISH_SCRATCH_DEF=$(FINISH_SCRATCH_DEF) FINISH_ROUTED_DEF=$(FINISH_ROUTED_DEF) \
	  FINISH_DRC_REPORT=$(FINISH_REPORTS)/route_drc.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(FINISH_THREADS) $(DBA_ROOT)/flow/finish/route.tcl \
	  > $(FINISH_REPORTS)/route.log 2>&1 || { tail -30 $(FINISH_REPORTS)/route.log; exit 1; }
	grep -E '^finish:|GRT-0096|DRT-0199|ANT-' $(FINISH_REPORTS)/route.log || true
	$(PYTHON) $(DBA_ROOT)/flow/finish/hold_nets.py take --def $(FINISH_ROUTED_DEF) --into $(FINISH_SPARES_DEF) \
	  --changed $(FINISH_CHANGED) --out $@.new
	mv $@.new $@

# third session: the routes into the stage's database, decaps and fillers,
# supply connection, antenna check
$(FINISH_STAMPS)/placed.sum: $(FINISH_STAMPS)/routes.sum FORCE
	$(call digest,$(FINISH_STAMPS)/routes.sum $(DBA_ROOT)/flow/finish/decaps.tcl,$(FINISH_FILL_CELLS) $(LAYOUT_OVERRIDES))

$(FINISH_PLACED_DEF): $(FINISH_STAMPS)/placed.sum $(FINISH_ROUTES_DEF)
	FINISH_LEFS="$(FINISH_LEFS)" FINISH_DECAPS=$(FINISH_PLAN)/decaps.tcl FINISH_ROUTES_DEF=$(FINISH_ROUTES_DEF) \
	  FINISH_CHANGED=$(FINISH_CHANGED) FINISH_PLACED_ODB=$(FINISH_PLACED_ODB) FINISH_PLACED_DEF=$@.new \
	  FILL_CELLS="$(FINISH_FILL_CELLS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(FINISH_THREADS) $(DBA_ROOT)/flow/finish/decaps.tcl \
	  > $(FINISH_REPORTS)/decaps.log 2>&1 || { tail -30 $(FINISH_REPORTS)/decaps.log; exit 1; }
	grep -E '^finish:|ANT-|DPL-' $(FINISH_REPORTS)/decaps.log || true
	mv $@.new $@

# GDS of the placed layout, which the fill plan reads
$(FINISH_BUILD)/gds/ef_cells.gds: $(FINISH_KIT_GDS) $(DBA_ROOT)/flow/finish/gds_setup.py
	@mkdir -p $(dir $@)
	$(KLAYOUT_PYTHON) $(DBA_ROOT)/flow/finish/gds_setup.py cells --kit-gds $(FINISH_KIT_GDS) \
	  --cells $(FINISH_EF_CELLS) --out $@

FINISH_GDS_FILES = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(ADDITIONAL_GDS) $(FINISH_BUILD)/gds/ef_cells.gds

# $(1) DEF, $(2) technology file, $(3) merged GDS, $(4) GDS with pin shapes, $(5) log stem
define finish_stream
	$(KLAYOUT) -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(1) -rd in_files="$(FINISH_GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$(3) -rd tech_file=$(2) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(5)_merge.log 2>&1 || { tail -20 $(5)_merge.log; exit 1; }
	$(KLAYOUT) -zz -r $(DBA_ROOT)/flow/pin_shapes.py -rd input=$(3) -rd output=$(4) \
	  > $(5)_pins.log 2>&1 || { tail -20 $(5)_pins.log; exit 1; }
endef

# The technology files name the LEFs relative to the DEF's folder.
$(FINISH_BUILD)/gds/klayout.lyt: $(FINISH_PLACED_DEF) $(DBA_ROOT)/flow/finish/gds_setup.py
	@mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/$(PLATFORM).lyt --output $@.base \
	  --lef-files $(WORK)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/base/klayout_tech.lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(dir $(FINISH_PLACED_DEF))
	$(PYTHON) $(DBA_ROOT)/flow/finish/gds_setup.py technology --tech $@.base --out $@

$(FINISH_PLACED_GDS): $(FINISH_PLACED_DEF) $(FINISH_BUILD)/gds/klayout.lyt $(FINISH_BUILD)/gds/ef_cells.gds
	$(call finish_stream,$(FINISH_PLACED_DEF),$(FINISH_BUILD)/gds/klayout.lyt,$(FINISH_BUILD)/gds/placed_merged.gds,$@,$(FINISH_BUILD)/gds/placed)

# metal fill, planned on the placed GDS
$(FINISH_PLAN)/fill.txt: $(FINISH_PLACED_GDS) $(DBA_ROOT)/flow/finish/fill.py
	$(KLAYOUT_PYTHON) $(DBA_ROOT)/flow/finish/fill.py --gds $(FINISH_PLACED_GDS) --def $(FINISH_PLACED_DEF) \
	  --lef $(ADDITIONAL_LEFS) --out $@.new --report $(FINISH_PLAN)/fill.json --threads $(FINISH_THREADS) \
	  | tee $(FINISH_PLAN)/fill.log
	mv $@.new $@

# the stage, second session: fill and supply connection, final database, DEF and netlist
$(FINISH_DEF): $(FINISH_PLAN)/fill.txt $(DBA_ROOT)/flow/finish/fill.tcl
	@mkdir -p $(dir $(FINISH_NETLIST))
	FINISH_PLACED_ODB=$(FINISH_PLACED_ODB) FINISH_FILL=$(FINISH_PLAN)/fill.txt FINISH_ODB=$(FINISH_ODB) \
	  FINISH_DEF=$@.new FINISH_NETLIST=$(FINISH_NETLIST) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(FINISH_THREADS) $(DBA_ROOT)/flow/finish/fill.tcl \
	  > $(FINISH_REPORTS)/fill.log 2>&1 || { tail -30 $(FINISH_REPORTS)/fill.log; exit 1; }
	grep -E '^finish:|DPL-' $(FINISH_REPORTS)/fill.log || true
	mv $@.new $@

$(FINISH_GDS): $(FINISH_DEF) $(FINISH_BUILD)/gds/klayout.lyt $(FINISH_BUILD)/gds/ef_cells.gds
	$(call finish_stream,$(FINISH_DEF),$(FINISH_BUILD)/gds/klayout.lyt,$(FINISH_BUILD)/gds/merged.gds,$@,$(FINISH_BUILD)/gds/final)
	cat $(FINISH_BUILD)/gds/final_pins.log

# the spares are on no chain, so the chains are the routed layout's
$(FINISH_CHAIN_FILE): $(FINISH_DEF) $(SCAN_CHAIN_FILE)
	@mkdir -p $(dir $@)
	cp $(SCAN_CHAIN_FILE) $@

# timing of the stage, one mode and one corner a session, on the database's own extraction
FINISH_REPORT_CORNERS = slow fast typ
FINISH_STAGE_REPORTS = $(foreach mode,$(REPORT_MODES),$(foreach corner,$(FINISH_REPORT_CORNERS),$(FINISH_REPORTS)/finish_$(mode)_$(corner).txt))

finish-reports: $(FINISH_STAGE_REPORTS)

$(FINISH_REPORTS)/finish_%.txt: $(FINISH_DEF) $(REPORT_INPUTS)
	@mkdir -p $(FINISH_REPORTS)
	mode=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	REPORT_CORNER=$$corner REPORT_MODE=$$mode REPORT_TREE=1 REPORT_PARASITICS=extraction \
	  ODB_FILE=$(FINISH_ODB) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT) $(DBA_ROOT)/flow/report_stage.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -E '^[a-z0-9_]+( -?[0-9.]+)+$$|^(corner|mode) ' $@.log > $@

# the fill's effect on timing: the kit's RC rules at ss and ff extract the
# layout with its fill and the same layout before the fill, and each mode is
# timed on both
FINISH_TIMING = $(FINISH_BUILD)/fill-timing
FINISH_TIMING_VARIANTS = placed filled
FINISH_TIMING_ODB_placed = $(FINISH_PLACED_ODB)
FINISH_TIMING_ODB_filled = $(FINISH_ODB)
FINISH_RC_slow = $(RC_RULES_SLOW)
FINISH_RC_fast = $(RC_RULES_FAST)
FINISH_RC_typ = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
FINISH_TIMING_REPORTS = $(foreach variant,$(FINISH_TIMING_VARIANTS),$(foreach mode,$(REPORT_MODES),\
  $(foreach corner,slow fast,$(FINISH_TIMING)/$(variant)_$(mode)_$(corner).txt)))

.PHONY: finish-fill-timing

finish-fill-timing: $(FINISH_TIMING_REPORTS) $(foreach variant,$(FINISH_TIMING_VARIANTS),$(FINISH_TIMING)/$(variant)_typ.spef)
	$(PYTHON) $(DBA_ROOT)/scripts/fill_timing.py --reports $(FINISH_TIMING) --modes $(REPORT_MODES) \
	  --spefs $(FINISH_TIMING) --out $(FINISH_TIMING)/fill_timing.rst

$(FINISH_TIMING)/%.spef: $(FINISH_DEF)
	@mkdir -p $(FINISH_TIMING)
	variant=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	CLOCK_ODB=$(FINISH_TIMING_ODB_$(firstword $(subst _, ,$*))) CLOCK_DEF= CLOCK_RC_RULES=$(FINISH_RC_$(lastword $(subst _, ,$*))) \
	  CLOCK_SPEF=$@ $(LAYOUT) $(DBA_ROOT)/scripts/clock_spef.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

.SECONDEXPANSION:
$(FINISH_TIMING)/%.txt: $(FINISH_DEF) $(REPORT_INPUTS) \
  $(FINISH_TIMING)/$$(firstword $$(subst _, ,$$*))_$$(lastword $$(subst _, ,$$*)).spef
	variant=$(firstword $(subst _, ,$*)); mode=$(word 2,$(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	REPORT_CORNER=$$corner REPORT_MODE=$$mode REPORT_TREE=1 REPORT_PARASITICS=spef \
	  REPORT_SPEF=$(FINISH_TIMING)/$${variant}_$${corner}.spef ODB_FILE=$(FINISH_TIMING_ODB_$(firstword $(subst _, ,$*))) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) $(DBA_ROOT)/flow/report_stage.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -E '^[a-z0-9_]+( -?[0-9.]+)+$$|^(corner|mode) ' $@.log > $@

# own checks of the finished layout: those of the routed layout on its files,
# then density, fill rules and spares; the gating comparison and gate activity
# are checks of the RTL, which the routed layout's own checks run
FINISH_CHECKS ?= $(DBA_ROOT)/build/finish-checks
FINISH_CLOCK_SPEF_SLOW ?= $(FINISH_CHECKS)/clocks/slow.spef
FINISH_CLOCK_SPEF_FAST ?= $(FINISH_CHECKS)/clocks/fast.spef
FINISH_LAYOUT_SETTINGS = CHECKED_ODB=$(FINISH_ODB) CHECKED_DEF=$(FINISH_DEF) CHECKED_NETLIST=$(FINISH_NETLIST) \
  CHECKED_GDS=$(FINISH_GDS) CHECKED_CHAINS=$(FINISH_CHAIN_FILE) CHECKED_DIR=$(FINISH_CHECKS) \
  CHECKED_CLOCK_PAIRS_DOC=$(DBA_ROOT)/doc/clock_pairs_finish.rst \
  CHECKED_CLOCK_SPEF_SLOW=$(FINISH_CLOCK_SPEF_SLOW) CHECKED_CLOCK_SPEF_FAST=$(FINISH_CLOCK_SPEF_FAST)
FINISH_LAYOUT_CHECKS = layout-clocks layout-clock-pairs layout-gating-checks layout-chains layout-scan-shift \
  layout-xcheck layout-check-final
# keep-off of the fill from the outline, as flow/finish/fill.py draws it
FINISH_KEEP_OFF = met1=1.5 met2=1.5 met3=1.5 met4=1.5 met5=3.2
FINISH_FILLED = met1,met2,met3,met4,met5
FINISH_OWN = finish-density finish-fill-check finish-spares finish-spares-tests

.PHONY: finish-own-checks finish-clock-spef finish-kit-drc finish-spares finish-spares-tests

finish-clock-spef:
	$(FINISH_MAKE) layout-clock-spef $(FINISH_LAYOUT_SETTINGS)

finish-density:
	$(KLAYOUT_PYTHON) $(DBA_ROOT)/scripts/layer_density.py $(FINISH_GDS) --threads $(FINISH_THREADS)

finish-fill-check:
	$(KLAYOUT_PYTHON) $(DBA_ROOT)/scripts/check_fill.py $(FINISH_GDS) --threads $(FINISH_THREADS) \
	  --filled $(FINISH_FILLED) $(foreach entry,$(FINISH_KEEP_OFF),--keep-off $(entry))

# The kit's two KLayout decks on the GDS, with the switches that the sign-off
# drc check gives them; outside the own checks, since that check runs them.
FINISH_DRC = $(FINISH_CHECKS)/drc
KIT_DRC = $(PDK_ROOT)/sky130A/libs.tech/klayout/drc

finish-kit-drc:
	@mkdir -p $(FINISH_DRC)
	$(KLAYOUT) -b -r $(KIT_DRC)/sky130A_mr.drc -rd input=$(FINISH_GDS) -rd report=$(FINISH_DRC)/main.lyrdb \
	  -rd top_cell=$(DESIGN_NAME) -rd topcell=$(DESIGN_NAME) -rd thr=$(FINISH_THREADS) -rd threads=$(FINISH_THREADS) \
	  -rd feol=1 -rd beol=1 -rd offgrid=1 > $(FINISH_DRC)/main.log 2>&1 || { tail -20 $(FINISH_DRC)/main.log; exit 1; }
	$(KLAYOUT) -b -r $(KIT_DRC)/met_min_ca_density.lydrc -rd input=$(FINISH_GDS) -rd report=$(FINISH_DRC)/density.lyrdb \
	  -rd top_cell=$(DESIGN_NAME) -rd topcell=$(DESIGN_NAME) -rd thr=$(FINISH_THREADS) -rd threads=$(FINISH_THREADS) \
	  > $(FINISH_DRC)/density.log 2>&1 || { tail -20 $(FINISH_DRC)/density.log; exit 1; }
	$(PYTHON) $(DBA_ROOT)/scripts/drc_markers.py --top $(DESIGN_NAME) $(FINISH_DRC)/main.lyrdb $(FINISH_DRC)/density.lyrdb

finish-spares:
	$(PYTHON) $(DBA_ROOT)/scripts/check_spares.py --def $(FINISH_DEF) --lef $(FINISH_LEFS) --plan $(FINISH_PLAN)/plan.json \
	  --map $(DBA_ROOT)/doc/spare_map.rst

finish-spares-tests:
	$(PYTHON) $(DBA_ROOT)/tests/spares/run.py --def $(FINISH_PLACED_DEF) --lef $(FINISH_LEFS) \
	  --plan $(FINISH_PLAN)/plan.json --work $(FINISH_CHECKS)/spares-tests

# every check runs, and the target fails at the end if any failed
finish-own-checks:
	@failed=""; \
	$(if $(filter $(FINISH_CHECKS)/%,$(FINISH_CLOCK_SPEF_SLOW) $(FINISH_CLOCK_SPEF_FAST)), \
	  $(FINISH_MAKE) finish-clock-spef || failed=" finish-clock-spef";) \
	for check in $(FINISH_LAYOUT_CHECKS); do \
	  $(FINISH_MAKE) $$check $(FINISH_LAYOUT_SETTINGS) || failed="$$failed $$check"; \
	done; \
	for check in $(FINISH_OWN); do \
	  $(FINISH_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the finished layout failed:$$failed"; exit 1; fi; \
	echo "own checks of the finished layout passed: $(FINISH_LAYOUT_CHECKS) $(FINISH_OWN)"

FINISH_MAKE = $(MAKE) --no-print-directory -f $(DBA_ROOT)/tools/finish.mk
CHECKED_MAKE = $(FINISH_MAKE)

# hand-off views from the finished layout, with the abstract held to release 1.2's outline and pins
.PHONY: finish-handoff finish-handoff-views finish-handoff-tests

finish-handoff-views:
	$(FINISH_MAKE) layout-handoff-views $(FINISH_LAYOUT_SETTINGS)

finish-handoff:
	$(FINISH_MAKE) layout-handoff $(FINISH_LAYOUT_SETTINGS)

finish-handoff-tests:
	$(FINISH_MAKE) layout-handoff-tests $(FINISH_LAYOUT_SETTINGS)

# pictures of the finished layout, the spares highlighted
FINISH_IMAGES = $(FINISH_BUILD)/images

.PHONY: finish-image

finish-image: $(FINISH_IMAGES)/finish_routing.png

$(FINISH_IMAGES)/finish_routing.png: $(FINISH_DEF) $(DBA_ROOT)/flow/finish/image.tcl
	@mkdir -p $(FINISH_IMAGES)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINISH_DEF) IMAGE_STEM=$(FINISH_IMAGES)/finish \
	  IMAGE_ADDED=$(FINISH_REPORTS)/added_cells.txt IMAGE_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  $(IMAGE_EXE) -exit $(DBA_ROOT)/flow/finish/image.tcl > $(FINISH_IMAGES)/image.log 2>&1 \
	  || { tail -20 $(FINISH_IMAGES)/image.log; exit 1; }
	test -s $@ || { grep -i warn $(FINISH_IMAGES)/image.log; exit 1; }
