# ============================================================================
# Makefile  Pyxis-TR implementation and checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

THREADS  := 8
YOSYS    := yosys
OPENROAD := openroad -exit -no_init -threads $(THREADS)

.DEFAULT_GOAL := tile

.PHONY: tile-image tile tile-synth tile-floorplan tile-place tile-cts tile-route tile-gds tile-views tile-placed-views
.PHONY: tile-check tile-early check-floorplan-bad
.PHONY: check-flow-bad check-unconstrained-bad check-unmatched-bad check-supplies-bad check-gds-bad
.PHONY: ci ci-model ci-tile-signoff ci-top-signoff ci-tile-early ci-top-early FORCE
.DELETE_ON_ERROR:

# ============================================================================
# Stage recipes
# ============================================================================

# $(call run_yosys,LEVEL,LOG,SCRIPT)
define run_yosys
	@mkdir -p build/$(1)/logs
	@start=$$SECONDS; \
	LEVEL=$(1) $(YOSYS) -q -l build/$(1)/logs/$(2).log -c $(3) > /dev/null \
	  || { tail -n 30 build/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(1): $(2) $$((SECONDS - start)) s"
endef

# $(call run_openroad,LEVEL,LOG,SCRIPT[,MORE_ENVIRONMENT])
define run_openroad
	@mkdir -p build/$(1)/logs
	@start=$$SECONDS; \
	LEVEL=$(1) $(4) $(OPENROAD) $(3) > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(1): $(2) $$((SECONDS - start)) s"
endef

# A constraint that matches no object is only a warning in OpenSTA
UNMATCHED := ' not found\.$$

# $(call no_unmatched,LEVEL,LOG)
define no_unmatched
	@! grep -H "$(UNMATCHED)" build/$(1)/logs/$(2).log
endef

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# Every checkout gives the sources new dates while build/ is kept, so a stage
# depends on a stamp that lists the MD5 of each of its inputs. The stamp is
# remade on every run and replaced only when a sum differs. Its prerequisites
# are the stage's inputs.
build/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ----------------------------------------------------------------------------
# Settings sections
# ----------------------------------------------------------------------------

# Each stage reads the settings up to its own section, written out only when
# they change, so that a later section's edit keeps the earlier checkpoints.
section_Synthesis := Synthesis
section_Floorplan := Floorplan
section_PowerGrid := Power grid
section_Scan      := Scan
section_Placement := Placement
section_Repair    := Repair
section_ClockTree := Clock tree
section_GlobalRoute := Global route
section_DetailRoute := Detailed route
section_ECO       := ECO
section_ClockECO  := Clock ECO
section_Finish    := Finish

# $(call settings_upto,SECTION_KEY)
define settings_upto
	@mkdir -p $(@D)
	@awk -v last='$(section_$(1))' \
	  '/^# =+$$/ { rule = 1; print; next } \
	   rule && /^# [A-Z]/ { if (done) exit; if (substr($$0, 3) == last) done = 1 } \
	   { rule = 0; print }' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ============================================================================
# Interpolator tile
# ============================================================================

TILE          := build/pyxis_tile
TILE_SETTINGS := flow/pyxis_tile/settings.tcl
TILE_RTL      := rtl/clock_gate.sv $(wildcard rtl/pyxis_tile*.sv) rtl/pyxis_coefficients.svh
TILE_SDC      := $(wildcard constraints/pyxis_tile/*.sdc)
TILE_CORNERS  := ss tt ff
TILE_VIEWS    := $(addprefix $(TILE)/views/,pyxis_tile.lef pyxis_tile.v pyxis_tile.sdc \
                   $(foreach corner,$(TILE_CORNERS),pyxis_tile_$(corner).lib pyxis_tile_$(corner).spef))
TILE_PLACED_VIEWS := $(addprefix $(TILE)/placed_views/,pyxis_tile.lef pyxis_tile.v pyxis_tile.sdc \
                       $(foreach corner,$(TILE_CORNERS),pyxis_tile_$(corner).lib))
TILE_REPORTS  := $(TILE)/reports/placed_metrics_ss.txt $(TILE)/reports/placed_metrics_ff.txt
TILE_CLOCKS   := $(foreach corner,$(TILE_CORNERS),$(TILE)/reports/clock_$(corner).txt)
TILE_STAMPS   := $(TILE)/stamps

tile: tile-gds tile-views tile-image

tile-synth: $(TILE)/1_synth.v

tile-floorplan: $(TILE)/3_pdn.odb

tile-place: $(TILE)/7_placed.odb $(TILE_REPORTS)

tile-cts: $(TILE)/8_cts.odb $(TILE_CLOCKS)

tile-route: $(TILE)/10_routed.odb

tile-gds: $(TILE)/final.gds $(TILE_CLOCKS)

tile-views: $(TILE_VIEWS)

tile-placed-views: $(TILE_PLACED_VIEWS)

tile-image: $(TILE)/7_placed.png $(TILE)/final.png

# A picture is cheap to redo, so it follows the checkpoint's date alone.
$(TILE)/%.png: $(TILE)/%.odb flow/image.tcl
	$(call run_openroad,pyxis_tile,image_$*,flow/image.tcl,QT_QPA_PLATFORM=offscreen STAGE=$*)

.PRECIOUS: $(TILE)/settings/%.tcl
$(TILE)/settings/%.tcl: $(TILE_SETTINGS)
	$(call settings_upto,$*)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

$(TILE_STAMPS)/1_synth.md5:      $(TILE_RTL) flow/synth.tcl flow/common.tcl $(TILE)/settings/Synthesis.tcl
$(TILE_STAMPS)/2_floorplan.md5:  flow/floorplan.tcl flow/pyxis_tile/floorplan.tcl flow/pyxis_tile/pins.tcl flow/common.tcl \
                                 $(TILE)/settings/Floorplan.tcl
$(TILE_STAMPS)/3_pdn.md5:        flow/pdn.tcl flow/common.tcl $(TILE)/settings/PowerGrid.tcl
$(TILE_STAMPS)/4_scan.md5:       flow/scan.tcl flow/common.tcl $(TILE)/settings/Scan.tcl
$(TILE_STAMPS)/5_global.md5:     flow/place.tcl flow/common.tcl $(TILE_SDC) $(TILE)/settings/Placement.tcl
$(TILE_STAMPS)/6_repair.md5:     flow/repair.tcl flow/common.tcl $(TILE_SDC) $(TILE)/settings/Repair.tcl
$(TILE_STAMPS)/7_placed.md5:     flow/detail_place.tcl flow/common.tcl $(TILE)/settings/Repair.tcl
$(TILE_STAMPS)/report.md5:       flow/report_place.tcl flow/common.tcl $(TILE_SDC) $(TILE)/settings/Repair.tcl
$(TILE_STAMPS)/8_cts.md5:        flow/cts.tcl flow/common.tcl $(TILE_SDC) $(TILE)/settings/ClockTree.tcl
$(TILE_STAMPS)/clock_report.md5: flow/pyxis_tile/clock_report.tcl flow/common.tcl $(TILE_SDC) $(TILE)/settings/ClockTree.tcl
$(TILE_STAMPS)/9_grouted.md5:    flow/global_route.tcl flow/common.tcl $(TILE_SDC) $(TILE)/settings/GlobalRoute.tcl
$(TILE_STAMPS)/10_routed.md5:    flow/detail_route.tcl flow/common.tcl $(TILE)/settings/DetailRoute.tcl
$(TILE_STAMPS)/final.md5:        flow/finish.tcl flow/common.tcl $(TILE)/settings/Finish.tcl
$(TILE_STAMPS)/gds.md5:          flow/gds.py
$(TILE_STAMPS)/abstract.md5:     flow/abstract.tcl flow/common.tcl $(TILE)/settings/Finish.tcl
$(TILE_STAMPS)/timing_model.md5: flow/timing_model.tcl flow/common.tcl $(TILE_SDC) $(TILE)/settings/Finish.tcl
$(TILE_STAMPS)/views.md5:        flow/views.tcl flow/common.tcl $(TILE_SDC) $(TILE)/settings/Finish.tcl

# The placed abstract and Liberty views read settings only up to repair, so
# that a change in the later stages leaves them standing. The netlist needs
# the fill list of the last section.
$(TILE_STAMPS)/placed_abstract.md5:     flow/abstract.tcl flow/common.tcl $(TILE)/settings/Repair.tcl
$(TILE_STAMPS)/placed_timing_model.md5: flow/timing_model.tcl flow/common.tcl $(TILE_SDC) $(TILE)/settings/Repair.tcl
$(TILE_STAMPS)/placed_views.md5:        flow/views.tcl flow/common.tcl $(TILE_SDC) $(TILE)/settings/Finish.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(TILE)/1_synth.v: $(TILE_STAMPS)/1_synth.md5
	$(call run_yosys,pyxis_tile,1_synth,flow/synth.tcl)

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v $(TILE_STAMPS)/2_floorplan.md5
	$(call run_openroad,pyxis_tile,2_floorplan,flow/floorplan.tcl)

$(TILE)/3_pdn.odb: $(TILE)/2_floorplan.odb $(TILE_STAMPS)/3_pdn.md5
	$(call run_openroad,pyxis_tile,3_pdn,flow/pdn.tcl)

$(TILE)/4_scan.odb: $(TILE)/3_pdn.odb $(TILE_STAMPS)/4_scan.md5
	$(call run_openroad,pyxis_tile,4_scan,flow/scan.tcl)

$(TILE)/5_global.odb: $(TILE)/4_scan.odb $(TILE_STAMPS)/5_global.md5
	$(call run_openroad,pyxis_tile,5_global,flow/place.tcl)
	$(call no_unmatched,pyxis_tile,5_global)

$(TILE)/6_repair.odb: $(TILE)/5_global.odb $(TILE_STAMPS)/6_repair.md5
	$(call run_openroad,pyxis_tile,6_repair,flow/repair.tcl)
	$(call no_unmatched,pyxis_tile,6_repair)

$(TILE)/7_placed.odb: $(TILE)/6_repair.odb $(TILE_STAMPS)/7_placed.md5
	$(call run_openroad,pyxis_tile,7_placed,flow/detail_place.tcl)

$(TILE)/reports/placed_metrics_%.txt: $(TILE)/7_placed.odb $(TILE_STAMPS)/report.md5
	$(call run_openroad,pyxis_tile,report_$*,flow/report_place.tcl,CORNER=$(shell echo $* | tr a-z A-Z))
	$(call no_unmatched,pyxis_tile,report_$*)
	@cat $@

$(TILE)/8_cts.odb: $(TILE)/7_placed.odb $(TILE_STAMPS)/8_cts.md5
	$(call run_openroad,pyxis_tile,8_cts,flow/cts.tcl)
	$(call no_unmatched,pyxis_tile,8_cts)

$(TILE)/reports/clock_%.txt: $(TILE)/8_cts.odb $(TILE_STAMPS)/clock_report.md5
	$(call run_openroad,pyxis_tile,clock_$*,flow/pyxis_tile/clock_report.tcl,CORNER=$(shell echo $* | tr a-z A-Z))
	$(call no_unmatched,pyxis_tile,clock_$*)

# The stage stops on any overflow, so detailed routing never starts on a
# congested route.
$(TILE)/9_grouted.odb: $(TILE)/8_cts.odb $(TILE_STAMPS)/9_grouted.md5
	$(call run_openroad,pyxis_tile,9_grouted,flow/global_route.tcl)
	$(call no_unmatched,pyxis_tile,9_grouted)
	@cat $(TILE)/reports/global_route_metrics.txt

$(TILE)/10_routed.odb: $(TILE)/9_grouted.odb $(TILE_STAMPS)/10_routed.md5
	$(call run_openroad,pyxis_tile,10_routed,flow/detail_route.tcl)

$(TILE)/final.odb $(TILE)/final.def &: $(TILE)/10_routed.odb $(TILE_STAMPS)/final.md5
	$(call run_openroad,pyxis_tile,final,flow/finish.tcl)

$(TILE)/final.gds: $(TILE)/final.def $(TILE_STAMPS)/gds.md5
	@start=$$SECONDS; \
	$(PYTHON_EXE) flow/gds.py pyxis_tile $(TILE)/final.def $@ > $(TILE)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(TILE)/logs/gds.log; exit 1; }; \
	echo "pyxis_tile: gds $$((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Routed views come from the final database, placed ones from the placement,
# written by the same scripts into their own folders.
$(TILE)/views/pyxis_tile.lef: $(TILE)/final.odb $(TILE_STAMPS)/abstract.md5
	$(call run_openroad,pyxis_tile,abstract,flow/abstract.tcl,VIEW_SOURCE=final VIEW_FOLDER=views)

$(TILE)/views/pyxis_tile_%.lib $(TILE)/views/pyxis_tile_%.spef: $(TILE)/final.odb $(TILE_STAMPS)/timing_model.md5
	$(call run_openroad,pyxis_tile,timing_model_$*,flow/timing_model.tcl,CORNER=$(shell echo $* | tr a-z A-Z) VIEW_SOURCE=final VIEW_FOLDER=views)
	$(call no_unmatched,pyxis_tile,timing_model_$*)

$(TILE)/views/pyxis_tile.v $(TILE)/views/pyxis_tile.sdc &: $(TILE)/final.odb $(foreach corner,$(TILE_CORNERS),$(TILE)/views/pyxis_tile_$(corner).spef) \
                                                         $(TILE_STAMPS)/views.md5
	$(call run_openroad,pyxis_tile,views,flow/views.tcl,VIEW_SOURCE=final VIEW_FOLDER=views)
	$(call no_unmatched,pyxis_tile,views)

$(TILE)/placed_views/pyxis_tile.lef: $(TILE)/7_placed.odb $(TILE_STAMPS)/placed_abstract.md5
	$(call run_openroad,pyxis_tile,placed_abstract,flow/abstract.tcl,VIEW_SOURCE=7_placed VIEW_FOLDER=placed_views)

$(TILE)/placed_views/pyxis_tile_%.lib: $(TILE)/7_placed.odb $(TILE_STAMPS)/placed_timing_model.md5
	$(call run_openroad,pyxis_tile,placed_timing_model_$*,flow/timing_model.tcl,CORNER=$(shell echo $* | tr a-z A-Z) VIEW_SOURCE=7_placed VIEW_FOLDER=placed_views)
	$(call no_unmatched,pyxis_tile,placed_timing_model_$*)

$(TILE)/placed_views/pyxis_tile.v $(TILE)/placed_views/pyxis_tile.sdc &: $(TILE)/7_placed.odb $(TILE_STAMPS)/placed_views.md5
	$(call run_openroad,pyxis_tile,placed_views,flow/views.tcl,VIEW_SOURCE=7_placed VIEW_FOLDER=placed_views)
	$(call no_unmatched,pyxis_tile,placed_views)

# ----------------------------------------------------------------------------
# Tile checks
# ----------------------------------------------------------------------------

tile-check: $(TILE)/7_placed.odb
	$(call run_openroad,pyxis_tile,check_floorplan,scripts/check_floorplan.tcl,DESIGN_FILE=$<)
	@grep -E '^(PASS|FAIL|CHECK)' $(TILE)/logs/check_floorplan.log

# The bad case has an unplaced flop without scan, a scan output on M4 off the
# spine edge, window pins in the wrong order, a broken chain and a low
# utilization. Each must be reported.
check-floorplan-bad:
	@mkdir -p $(TILE)/logs
	@if LEVEL=pyxis_tile DESIGN_FILE=tests/cases/check_floorplan_bad.def $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(TILE)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@for item in placement/unplaced placement/utilization pins/edge pins/order scan/coverage scan/stitched scan/complete; do \
	  grep -q "^FAIL $$item:" $(TILE)/logs/check_floorplan_bad.log || { echo "check_floorplan missed $$item"; exit 1; }; \
	done
	@echo "check_floorplan rejects the bad floorplan as expected"

tile-early: $(TILE)/7_placed.odb
	signoff run signoff/pyxis_tile.toml --early $(TILE)/7_placed.odb

# ----------------------------------------------------------------------------
# Flow checks on bad inputs
# ----------------------------------------------------------------------------

CASES := $(TILE)/cases

check-flow-bad: check-unconstrained-bad check-unmatched-bad check-supplies-bad

# A case runs the stage script unchanged in a tree of links whose build/ is
# the case's own folder. A check that stops firing then cannot overwrite the
# tile's own checkpoints and reports.
# $(call case_tree,CASE,DAMAGE_SCRIPT,SOURCE_FILE,STAGE_INPUT)
define case_tree
	@rm -rf $(CASES)/$(1)
	@mkdir -p $(CASES)/$(1)/build/pyxis_tile/logs
	@ln -s $(CURDIR)/flow $(CURDIR)/rtl $(CURDIR)/constraints $(CASES)/$(1)/
	@SOURCE_FILE=$(3) CASE_FILE=$(CASES)/$(1)/build/pyxis_tile/$(4) $(OPENROAD) tests/cases/$(2) \
	  > $(CASES)/$(1)/damage.log 2>&1 || { tail -n 20 $(CASES)/$(1)/damage.log; exit 1; }
endef

# $(call case_run,CASE,SCRIPT[,MORE_ENVIRONMENT])
case_run = (cd $(CASES)/$(1) && LEVEL=pyxis_tile $(3) $(OPENROAD) $(2) > stage.log 2>&1)

check-unconstrained-bad: $(TILE)/7_placed.odb
	$(call case_tree,unconstrained,unconstrained_output.tcl,$<,7_placed.odb)
	@if $(call case_run,unconstrained,flow/report_place.tcl,CORNER=SS); then \
	  echo "report_place passed an unconstrained output"; exit 1; fi
	@grep -q "^  spare_out$$" $(CASES)/unconstrained/stage.log \
	  || { tail -n 20 $(CASES)/unconstrained/stage.log; echo "report_place did not name spare_out"; exit 1; }
	@echo "report_place rejects the unconstrained output as expected"

check-unmatched-bad: $(TILE)/7_placed.odb
	$(call case_tree,unmatched,renamed_input.tcl,$<,7_placed.odb)
	@$(call case_run,unmatched,flow/report_place.tcl,CORNER=SS) \
	  || { tail -n 20 $(CASES)/unmatched/stage.log; echo "report_place failed on the renamed input"; exit 1; }
	@grep -q "port 'win_preamble$(UNMATCHED)" $(CASES)/unmatched/stage.log \
	  || { echo "no_unmatched missed the constraint on win_preamble"; exit 1; }
	@echo "no_unmatched rejects the constraint on the renamed input as expected"

check-supplies-bad: $(TILE)/2_floorplan.odb
	$(call case_tree,supplies,split_supply.tcl,$<,2_floorplan.odb)
	@if $(call case_run,supplies,flow/pdn.tcl); then \
	  echo "pdn passed a cell with an open supply pin"; exit 1; fi
	@grep -q "supply pins are unconnected: vddh_tap/VDDH" $(CASES)/supplies/stage.log \
	  || { tail -n 20 $(CASES)/supplies/stage.log; echo "pdn did not name vddh_tap/VDDH"; exit 1; }
	@echo "pdn rejects the open supply pin as expected"

# The routed cases stay out of CI, which never routes. A technology LEF
# without its via definitions makes the reader drop every signal via with a
# warning only, which the GDS script must catch.
check-gds-bad: $(TILE)/final.def
	@rm -rf $(CASES)/gds
	@mkdir -p $(CASES)/gds/platforms/asap7/lef
	@ln -s $(FLOW_HOME)/platforms/asap7/gds $(FLOW_HOME)/platforms/asap7/KLayout $(CASES)/gds/platforms/asap7/
	@ln -s $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_* $(CASES)/gds/platforms/asap7/lef/
	@awk '/^VIA /{ skip = 1 } !skip { print } skip && /^END /{ skip = 0 }' \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef > $(CASES)/gds/platforms/asap7/lef/asap7_tech_1x_201209.lef
	@if FLOW_HOME=$(CURDIR)/$(CASES)/gds $(PYTHON_EXE) flow/gds.py pyxis_tile $< $(CASES)/gds/final.gds \
	    > $(CASES)/gds/gds.log 2>&1; then \
	  echo "gds passed a stream without vias"; exit 1; fi
	@grep -q "ERROR VIA23 is placed 0 times" $(CASES)/gds/gds.log \
	  || { tail -n 20 $(CASES)/gds/gds.log; echo "gds did not name the lost VIA23"; exit 1; }
	@echo "gds rejects the stream without vias as expected"

# ============================================================================
# Continuous integration
# ============================================================================

CI            := build/ci
CI_STEP_LIMIT := 3600
CI_CHECKS     := lock,design,bench,mutants,coverage
TOP           := build/pyxis_tr

# A step is a list of make targets. Its output goes to its own log, and a
# failed step does not stop the ones after it.
# $(call ci_step,NAME,TARGETS)
define ci_step
	@start=$$SECONDS; \
	if timeout $(CI_STEP_LIMIT) $(MAKE) --no-print-directory $(2) > $(CI)/$(1).log 2>&1; then \
	  printf 'PASS %-14s %5d s\n' $(1) $$((SECONDS - start)); \
	else \
	  printf 'FAIL %-14s %5d s  %s\n' $(1) $$((SECONDS - start)) "$$(tail -n 1 $(CI)/$(1).log | cut -c1-100)"; \
	fi | tee -a $(CI)/results.txt
endef

# --only and --early leave checks out, so PARTIAL is the best verdict they give
# $(call signoff_partial,NAME,ARGUMENTS)
define signoff_partial
	@mkdir -p $(CI)
	signoff run $(2) 2>&1 | tee $(CI)/$(1).verdict
	@tail -n 1 $(CI)/$(1).verdict | grep -q '^SIGNOFF PARTIAL'
endef

# The top is placed by 'make top' outside CI: its placement alone takes about
# 17 minutes, and CI places the tile, which is the hardened partition.
ci:
	@rm -rf $(CI)
	@mkdir -p $(CI)
	$(call ci_step,model,ci-model)
	$(call ci_step,reset-view,reset-view reset-view-bad)
	$(call ci_step,tile-signoff,ci-tile-signoff)
	$(call ci_step,top-signoff,ci-top-signoff)
	$(call ci_step,tile-place,tile-place)
	$(call ci_step,flow-bad,check-flow-bad)
	$(call ci_step,tile-early,ci-tile-early)
	$(call ci_step,top-early,ci-top-early)
	$(call ci_step,tile-check,tile-check check-floorplan-bad)
	@passed=$$(grep -c '^PASS' $(CI)/results.txt || true); \
	failed=$$(grep -c '^FAIL' $(CI)/results.txt || true); \
	echo "$$passed passed, $$failed failed"; \
	[ "$$failed" -eq 0 ]

ci-model:
	python3 model/check_model.py
	python3 model/coefficients.py --check

ci-tile-signoff:
	$(call signoff_partial,tile_signoff,signoff/pyxis_tile.toml --only $(CI_CHECKS) --out build/signoff/ci_tile -j $(THREADS))

ci-top-signoff:
	$(call signoff_partial,top_signoff,signoff/pyxis_tr.toml --only $(CI_CHECKS) --out build/signoff/ci_top -j $(THREADS))

ci-tile-early: $(TILE)/7_placed.odb
	$(call signoff_partial,tile_early,signoff/pyxis_tile.toml --early $< --out build/signoff/ci_tile_early)

# CI never routes the tile, so the early run of the top reads the views of
# the placed tile.
ci-top-early: $(TOP)/1_synth.v $(TILE_PLACED_VIEWS)
	$(call signoff_partial,top_early,signoff/pyxis_tr.toml --early $< -D tile_views=placed_views --out build/signoff/ci_top_early)


# ============================================================================
# Full sign-off
# ============================================================================

FULL            := build/full
FULL_STEP_LIMIT := 21600

.PHONY: signoff full-tile-signoff full-top-signoff

# Every level is rebuilt to GDS, judged by the signoff command and by the
# project's own scripts. A failed step does not stop the ones after it, and
# only SIGNOFF PASS counts as a pass.
# $(call full_step,NAME,TARGETS)
define full_step
	@start=$$SECONDS; \
	if timeout $(FULL_STEP_LIMIT) $(MAKE) --no-print-directory $(2) > $(FULL)/$(1).log 2>&1; then \
	  printf 'PASS %-14s %6d s\n' $(1) $$((SECONDS - start)); \
	else \
	  printf 'FAIL %-14s %6d s  %s\n' $(1) $$((SECONDS - start)) "$$(tail -n 1 $(FULL)/$(1).log | cut -c1-100)"; \
	fi | tee -a $(FULL)/results.txt
endef

# $(call signoff_full,CONFIGURATION)
define signoff_full
	signoff run $(1) -j $(THREADS) 2>&1 | tee $(FULL)/$(notdir $(1)).verdict
	@tail -n 1 $(FULL)/$(notdir $(1)).verdict | grep -q '^SIGNOFF PASS'
endef

signoff:
	@rm -rf $(FULL)
	@mkdir -p $(FULL)
	$(call full_step,tile,tile)
	$(call full_step,tile-signoff,full-tile-signoff)
	$(call full_step,top,top)
	$(call full_step,top-signoff,full-top-signoff)
	$(call full_step,scan-flush,scan-flush scan-flush-bad)
	$(call full_step,four-state,four-state four-state-bad)
	$(call full_step,reset-view,reset-view reset-view-bad)
	$(call full_step,final-checks,final-checks final-checks-bad)
	$(call full_step,floorplan,tile-check check-floorplan-bad top-check-final top-check-bad check-flow-bad check-gds-bad)
	@passed=$$(grep -c '^PASS' $(FULL)/results.txt || true); \
	failed=$$(grep -c '^FAIL' $(FULL)/results.txt || true); \
	echo "$$passed passed, $$failed failed"; \
	[ "$$failed" -eq 0 ]

full-tile-signoff:
	$(call signoff_full,signoff/pyxis_tile.toml)

full-top-signoff:
	$(call signoff_full,signoff/pyxis_tr.toml)

# ============================================================================
# Top level and model checking
# ============================================================================

-include flow/pyxis_tr/rules.mk
include model/murphi/rules.mk
include scripts/scan.mk
include scripts/checks.mk
include scripts/handoff.mk
