# ============================================================================
# Makefile  Pyxis-TR implementation and checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

THREADS  := 8
YOSYS    := yosys
OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: tile tile-synth tile-floorplan tile-place tile-views tile-check tile-early check-floorplan-bad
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
# $(call no_unmatched,LEVEL,LOG)
define no_unmatched
	@! grep -H "' not found\.$$" build/$(1)/logs/$(2).log
endef

# Each stage depends on the settings up to its own section, which are written
# out only when they change, so that a later section's edit keeps the earlier
# checkpoints.
section_Synthesis := Synthesis
section_Floorplan := Floorplan
section_PowerGrid := Power grid
section_Scan      := Scan
section_Placement := Placement
section_Repair    := Repair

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
TILE_VIEWS    := $(TILE)/views/pyxis_tile.lef $(foreach corner,ss tt ff,$(TILE)/views/pyxis_tile_$(corner).lib)
TILE_REPORTS  := $(TILE)/reports/placed_metrics_ss.txt $(TILE)/reports/placed_metrics_ff.txt

tile: tile-place tile-views

tile-synth: $(TILE)/1_synth.v

tile-floorplan: $(TILE)/3_pdn.odb

tile-place: $(TILE)/7_placed.odb $(TILE_REPORTS)

tile-views: $(TILE_VIEWS)

.PRECIOUS: $(TILE)/settings/%.tcl
$(TILE)/settings/%.tcl: $(TILE_SETTINGS)
	$(call settings_upto,$*)

$(TILE)/1_synth.v: $(TILE_RTL) flow/synth.tcl flow/common.tcl $(TILE)/settings/Synthesis.tcl
	$(call run_yosys,pyxis_tile,1_synth,flow/synth.tcl)

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v flow/floorplan.tcl flow/pyxis_tile/floorplan.tcl flow/pyxis_tile/pins.tcl \
                         flow/common.tcl $(TILE)/settings/Floorplan.tcl
	$(call run_openroad,pyxis_tile,2_floorplan,flow/floorplan.tcl)

$(TILE)/3_pdn.odb: $(TILE)/2_floorplan.odb flow/pdn.tcl flow/common.tcl $(TILE)/settings/PowerGrid.tcl
	$(call run_openroad,pyxis_tile,3_pdn,flow/pdn.tcl)

$(TILE)/4_scan.odb: $(TILE)/3_pdn.odb flow/scan.tcl flow/common.tcl $(TILE)/settings/Scan.tcl
	$(call run_openroad,pyxis_tile,4_scan,flow/scan.tcl)

$(TILE)/5_global.odb: $(TILE)/4_scan.odb flow/place.tcl flow/common.tcl $(TILE_SDC) $(TILE)/settings/Placement.tcl
	$(call run_openroad,pyxis_tile,5_global,flow/place.tcl)
	$(call no_unmatched,pyxis_tile,5_global)

$(TILE)/6_repair.odb: $(TILE)/5_global.odb flow/repair.tcl flow/common.tcl $(TILE_SDC) $(TILE)/settings/Repair.tcl
	$(call run_openroad,pyxis_tile,6_repair,flow/repair.tcl)

$(TILE)/7_placed.odb: $(TILE)/6_repair.odb flow/detail_place.tcl flow/common.tcl $(TILE)/settings/Repair.tcl
	$(call run_openroad,pyxis_tile,7_placed,flow/detail_place.tcl)

$(TILE)/reports/placed_metrics_%.txt: $(TILE)/7_placed.odb flow/report_place.tcl flow/common.tcl $(TILE_SDC) \
                                      $(TILE)/settings/Repair.tcl
	$(call run_openroad,pyxis_tile,report_$*,flow/report_place.tcl,CORNER=$(shell echo $* | tr a-z A-Z))
	$(call no_unmatched,pyxis_tile,report_$*)
	@cat $@

$(TILE)/views/pyxis_tile.lef: $(TILE)/7_placed.odb flow/abstract.tcl flow/common.tcl $(TILE)/settings/Repair.tcl
	$(call run_openroad,pyxis_tile,abstract,flow/abstract.tcl)

$(TILE)/views/pyxis_tile_%.lib: $(TILE)/7_placed.odb flow/timing_model.tcl flow/common.tcl $(TILE_SDC) \
                                $(TILE)/settings/Repair.tcl
	$(call run_openroad,pyxis_tile,timing_model_$*,flow/timing_model.tcl,CORNER=$(shell echo $* | tr a-z A-Z))
	$(call no_unmatched,pyxis_tile,timing_model_$*)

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
