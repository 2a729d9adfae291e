# ============================================================================
# rules.mk  Top-level stages of pyxis_tr
# ============================================================================

TOP          := build/pyxis_tr
TOP_SETTINGS := flow/pyxis_tr/settings.tcl
TOP_SESSION  := flow/common.tcl flow/pyxis_tr/session.tcl
TOP_RTL      := $(wildcard rtl/*.sv) rtl/pyxis_coefficients.svh
TOP_SDC      := $(wildcard constraints/pyxis_tr/*.sdc)
TOP_TILE     := $(TOP)/tile/pyxis_tile.lef $(TOP)/tile/pyxis_tile.v \
                $(foreach corner,ss tt ff,$(TOP)/tile/pyxis_tile_$(corner).lib)
TOP_REPORTS  := $(TOP)/reports/placed_metrics_ss.txt $(TOP)/reports/placed_metrics_ff.txt

.PHONY: top top-synth top-floorplan top-place top-early top-check top-check-bad

top: top-place

top-synth: $(TOP)/1_synth.v

top-floorplan: $(TOP)/3_pdn.odb

top-place: $(TOP)/7_placed.odb $(TOP_REPORTS) $(TOP)/7_placed.png

# ----------------------------------------------------------------------------
# Settings and tile views
# ----------------------------------------------------------------------------

.PRECIOUS: $(TOP)/settings/%.tcl
$(TOP)/settings/%.tcl: $(TOP_SETTINGS)
	$(call settings_upto,$*)

# The tile's views are copied only when their content changes, so that a
# rebuilt tile with equal views leaves the top's checkpoints standing.
$(TOP)/tile/%: $(TILE)/views/%
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(TOP)/tile/pyxis_tile.v: $(TILE)/1_synth.v
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(TOP)/1_synth.v: $(TOP_RTL) flow/pyxis_tr/synth.tcl flow/common.tcl $(TOP)/settings/Synthesis.tcl
	$(call run_yosys,pyxis_tr,1_synth,flow/pyxis_tr/synth.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TOP)/tile/pyxis_tile.lef flow/pyxis_tr/floorplan.tcl flow/pyxis_tr/pins.tcl \
                        $(TOP_SESSION) $(TOP)/settings/Floorplan.tcl
	$(call run_openroad,pyxis_tr,2_floorplan,flow/pyxis_tr/floorplan.tcl)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/pyxis_tr/pdn.tcl $(TOP_SESSION) $(TOP)/settings/PowerGrid.tcl
	$(call run_openroad,pyxis_tr,3_pdn,flow/pyxis_tr/pdn.tcl)

$(TOP)/4_scan.odb: $(TOP)/3_pdn.odb $(TOP)/tile/pyxis_tile.v flow/pyxis_tr/scan.tcl $(TOP_SESSION) \
                   $(TOP)/settings/Scan.tcl
	$(call run_openroad,pyxis_tr,4_scan,flow/pyxis_tr/scan.tcl)

$(TOP)/5_global.odb: $(TOP)/4_scan.odb $(TOP_TILE) flow/pyxis_tr/place.tcl $(TOP_SESSION) $(TOP_SDC) \
                     $(TOP)/settings/Placement.tcl
	$(call run_openroad,pyxis_tr,5_global,flow/pyxis_tr/place.tcl)
	$(call no_unmatched,pyxis_tr,5_global)

$(TOP)/6_repair.odb: $(TOP)/5_global.odb $(TOP_TILE) flow/pyxis_tr/repair.tcl $(TOP_SESSION) $(TOP_SDC) \
                     $(TOP)/settings/Repair.tcl
	$(call run_openroad,pyxis_tr,6_repair,flow/pyxis_tr/repair.tcl)

$(TOP)/7_placed.odb: $(TOP)/6_repair.odb flow/detail_place.tcl flow/common.tcl $(TOP)/settings/Repair.tcl
	$(call run_openroad,pyxis_tr,7_placed,flow/detail_place.tcl)

$(TOP)/reports/placed_metrics_%.txt: $(TOP)/7_placed.odb $(TOP_TILE) flow/pyxis_tr/report.tcl $(TOP_SESSION) \
                                     $(TOP_SDC) $(TOP)/settings/Repair.tcl
	$(call run_openroad,pyxis_tr,report_$*,flow/pyxis_tr/report.tcl,CORNER=$(shell echo $* | tr a-z A-Z))
	$(call no_unmatched,pyxis_tr,report_$*)
	@cat $@

$(TOP)/7_placed.png: $(TOP)/7_placed.odb flow/pyxis_tr/image.tcl
	$(call run_openroad,pyxis_tr,image,flow/pyxis_tr/image.tcl,QT_QPA_PLATFORM=offscreen)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

top-early: $(TOP)/1_synth.v
	signoff run signoff/pyxis_tr.toml --early $(TOP)/1_synth.v

top-check: $(TOP)/7_placed.odb
	$(call run_openroad,pyxis_tr,check_floorplan,scripts/check_floorplan_top.tcl,DESIGN_FILE=$<)
	@grep -E '^(PASS|FAIL|CHECK)' $(TOP)/logs/check_floorplan.log

# The damaged copy swaps two tiles, turns one upright, widens a channel,
# moves a west pin north, puts a north pin on M4 and breaks a chain. Each
# must be reported.
top-check-bad: $(TOP)/7_placed.odb
	@mkdir -p $(TOP)/logs
	@LEVEL=pyxis_tr $(OPENROAD) tests/cases/check_floorplan_top_bad.tcl > $(TOP)/logs/check_floorplan_bad_build.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/check_floorplan_bad_build.log; exit 1; }
	@if LEVEL=pyxis_tr DESIGN_FILE=$(TOP)/check_floorplan_bad.odb $(OPENROAD) scripts/check_floorplan_top.tcl \
	    > $(TOP)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan_top passed a bad floorplan"; exit 1; fi
	@for item in tiles/columns tiles/orientation tiles/channels pins/west pins/north scan/stitched; do \
	  grep -q "^FAIL $$item:" $(TOP)/logs/check_floorplan_bad.log || { echo "check_floorplan_top missed $$item"; exit 1; }; \
	done
	@echo "check_floorplan_top rejects the bad floorplan as expected"
