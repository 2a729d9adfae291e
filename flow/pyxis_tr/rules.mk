# ============================================================================
# rules.mk  Top-level stages of pyxis_tr
# ============================================================================

TOP          := build/pyxis_tr
TOP_SETTINGS := flow/pyxis_tr/settings.tcl
TOP_SESSION  := flow/common.tcl flow/pyxis_tr/session.tcl
TOP_RTL      := $(wildcard rtl/*.sv) rtl/pyxis_coefficients.svh
TOP_SDC      := $(filter-out %/views.sdc,$(wildcard constraints/pyxis_tr/*.sdc))
TOP_STAMPS   := $(TOP)/stamps
TOP_VIEWS    := $(TOP)/views
TOP_TILE     := $(TOP)/tile/pyxis_tile.lef $(TOP)/tile/pyxis_tile.v \
                $(foreach corner,ss tt ff,$(TOP)/tile/pyxis_tile_$(corner).lib)
TOP_REPORTS  := $(TOP)/reports/placed_metrics_ss.txt $(TOP)/reports/placed_metrics_ff.txt
TOP_CLOCK    := $(foreach corner,ss tt ff,$(TOP)/reports/clock_$(corner).txt)
TOP_HANDOFF  := $(TOP_VIEWS)/pyxis_tr.lef $(TOP_VIEWS)/pyxis_tr.v $(TOP_VIEWS)/pyxis_tr.sdc \
                $(foreach corner,ss tt ff,$(TOP_VIEWS)/pyxis_tr_$(corner).lib $(TOP_VIEWS)/pyxis_tr_$(corner).spef)

.PHONY: top top-synth top-floorplan top-place top-cts top-route top-final top-views
.PHONY: top-early top-check top-check-bad top-check-final

top: top-place top-cts top-final top-views $(TOP)/final.png

top-synth: $(TOP)/1_synth.v

top-floorplan: $(TOP)/3_pdn.odb

top-place: $(TOP)/7_placed.odb $(TOP_REPORTS) $(TOP)/7_placed.png

top-cts: $(TOP)/8_cts.odb $(TOP_CLOCK)

top-route: $(TOP)/10_routed.odb

top-final: $(TOP)/final.gds

top-views: $(TOP_HANDOFF)

# ----------------------------------------------------------------------------
# Settings and tile views
# ----------------------------------------------------------------------------

.PRECIOUS: $(TOP)/settings/%.tcl
$(TOP)/settings/%.tcl: $(TOP_SETTINGS)
	$(call settings_upto,$*)

# The tile's routed views are copied only when their content changes, so
# that a rebuilt tile with equal views leaves the top's checkpoints standing.
$(TOP)/tile/%: $(TILE)/views/%
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

$(TOP_STAMPS)/1_synth.md5:      $(TOP_RTL) flow/pyxis_tr/synth.tcl flow/common.tcl $(TOP)/settings/Synthesis.tcl
$(TOP_STAMPS)/2_floorplan.md5:  $(TOP)/tile/pyxis_tile.lef flow/pyxis_tr/floorplan.tcl flow/pyxis_tr/pins.tcl \
                                $(TOP_SESSION) $(TOP)/settings/Floorplan.tcl
$(TOP_STAMPS)/3_pdn.md5:        flow/pyxis_tr/pdn.tcl $(TOP_SESSION) $(TOP)/settings/PowerGrid.tcl
$(TOP_STAMPS)/4_scan.md5:       $(TOP)/tile/pyxis_tile.v flow/pyxis_tr/scan.tcl $(TOP_SESSION) $(TOP)/settings/Scan.tcl
$(TOP_STAMPS)/5_global.md5:     $(TOP_TILE) flow/pyxis_tr/place.tcl $(TOP_SESSION) $(TOP_SDC) $(TOP)/settings/Placement.tcl
$(TOP_STAMPS)/6_repair.md5:     $(TOP_TILE) flow/pyxis_tr/repair.tcl $(TOP_SESSION) $(TOP_SDC) $(TOP)/settings/Repair.tcl
$(TOP_STAMPS)/7_placed.md5:     flow/pyxis_tr/detail_place.tcl $(TOP_SESSION) $(TOP)/settings/Repair.tcl
$(TOP_STAMPS)/report.md5:       $(TOP_TILE) flow/pyxis_tr/report.tcl $(TOP_SESSION) $(TOP_SDC) $(TOP)/settings/Repair.tcl
$(TOP_STAMPS)/8_cts.md5:        $(TOP_TILE) flow/pyxis_tr/cts.tcl flow/pyxis_tr/clock_split.tcl $(TOP_SESSION) $(TOP_SDC) $(TOP)/settings/ClockTree.tcl
$(TOP_STAMPS)/clock.md5:        $(TOP_TILE) flow/pyxis_tr/report_clock.tcl $(TOP_SESSION) $(TOP_SDC) \
                                $(TOP)/settings/ClockTree.tcl
$(TOP_STAMPS)/9_groute.md5:     $(TOP_TILE) flow/pyxis_tr/global_route.tcl $(TOP_SESSION) $(TOP_SDC) \
                                $(TOP)/settings/GlobalRoute.tcl
$(TOP_STAMPS)/10_routed.md5:    flow/pyxis_tr/detail_route.tcl $(TOP_SESSION) $(TOP)/settings/DetailRoute.tcl
$(TOP_STAMPS)/11_eco_vt.md5:    $(TOP_TILE) flow/pyxis_tr/eco_vt.tcl flow/pyxis_tr/eco_vt_apply.tcl flow/pyxis_tr/eco_session.tcl flow/pyxis_tr/clock_split.tcl \
                                $(TOP_SESSION) $(TOP_SDC) $(TOP)/settings/ECO.tcl
ECO_BUFFER_INPUTS := $(TOP_TILE) flow/pyxis_tr/eco_buffer.tcl flow/pyxis_tr/eco_buffer_apply.tcl flow/pyxis_tr/eco_session.tcl flow/pyxis_tr/clock_split.tcl \
                     $(TOP_SESSION) $(TOP_SDC) $(TOP)/settings/ECO.tcl
ECO_ROUTE_INPUTS  := flow/pyxis_tr/eco_route.tcl $(TOP_SESSION) $(TOP)/settings/ECO.tcl
ECO_VT_INPUTS     := $(TOP_TILE) flow/pyxis_tr/eco_vt.tcl flow/pyxis_tr/eco_vt_apply.tcl flow/pyxis_tr/eco_session.tcl \
                     flow/pyxis_tr/clock_split.tcl $(TOP_SESSION) $(TOP_SDC) $(TOP)/settings/ECO.tcl
$(TOP_STAMPS)/12_eco_route.md5 $(TOP_STAMPS)/14_eco_route.md5:   $(ECO_BUFFER_INPUTS)
$(TOP_STAMPS)/12_eco_buffer.md5 $(TOP_STAMPS)/14_eco_buffer.md5: $(ECO_ROUTE_INPUTS)
$(TOP_STAMPS)/13_eco_vt.md5 $(TOP_STAMPS)/15_eco_vt.md5:         $(ECO_VT_INPUTS)
$(TOP_STAMPS)/16_eco_clock.md5:  $(TOP_TILE) flow/pyxis_tr/eco_clock.tcl flow/pyxis_tr/eco_vt_apply.tcl flow/pyxis_tr/eco_session.tcl \
                                flow/pyxis_tr/clock_split.tcl $(TOP_SESSION) $(TOP_SDC) $(TOP)/settings/ClockECO.tcl
$(TOP_STAMPS)/final.md5:        flow/pyxis_tr/finish.tcl $(TOP_SESSION) $(TOP)/settings/Finish.tcl
$(TOP_STAMPS)/stream.md5:       flow/gds.py $(TOP)/tile/pyxis_tile.lef $(TILE)/final.gds
$(TOP_STAMPS)/views.md5:        $(TOP_TILE) flow/pyxis_tr/views.tcl $(TOP_SESSION) $(TOP_SDC) constraints/pyxis_tr/views.sdc \
                                $(TOP)/settings/Finish.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(TOP)/1_synth.v: $(TOP_STAMPS)/1_synth.md5
	$(call run_yosys,pyxis_tr,1_synth,flow/pyxis_tr/synth.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TOP_STAMPS)/2_floorplan.md5
	$(call run_openroad,pyxis_tr,2_floorplan,flow/pyxis_tr/floorplan.tcl)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb $(TOP_STAMPS)/3_pdn.md5
	$(call run_openroad,pyxis_tr,3_pdn,flow/pyxis_tr/pdn.tcl)

$(TOP)/4_scan.odb: $(TOP)/3_pdn.odb $(TOP_STAMPS)/4_scan.md5
	$(call run_openroad,pyxis_tr,4_scan,flow/pyxis_tr/scan.tcl)

$(TOP)/5_global.odb: $(TOP)/4_scan.odb $(TOP_STAMPS)/5_global.md5
	$(call run_openroad,pyxis_tr,5_global,flow/pyxis_tr/place.tcl)
	$(call no_unmatched,pyxis_tr,5_global)

$(TOP)/6_repair.odb: $(TOP)/5_global.odb $(TOP_STAMPS)/6_repair.md5
	$(call run_openroad,pyxis_tr,6_repair,flow/pyxis_tr/repair.tcl)

$(TOP)/7_placed.odb: $(TOP)/6_repair.odb $(TOP_STAMPS)/7_placed.md5
	$(call run_openroad,pyxis_tr,7_placed,flow/pyxis_tr/detail_place.tcl)

$(TOP)/reports/placed_metrics_%.txt: $(TOP)/7_placed.odb $(TOP_STAMPS)/report.md5
	$(call run_openroad,pyxis_tr,report_$*,flow/pyxis_tr/report.tcl,CORNER=$(shell echo $* | tr a-z A-Z))
	$(call no_unmatched,pyxis_tr,report_$*)
	@cat $@

$(TOP)/8_cts.odb: $(TOP)/7_placed.odb $(TOP_STAMPS)/8_cts.md5
	$(call run_openroad,pyxis_tr,8_cts,flow/pyxis_tr/cts.tcl)
	$(call no_unmatched,pyxis_tr,8_cts)

$(TOP)/reports/clock_%.txt: $(TOP)/8_cts.odb $(TOP_STAMPS)/clock.md5
	$(call run_openroad,pyxis_tr,clock_$*,flow/pyxis_tr/report_clock.tcl,CORNER=$(shell echo $* | tr a-z A-Z))
	$(call no_unmatched,pyxis_tr,clock_$*)
	@cat $@

$(TOP)/9_groute.odb: $(TOP)/8_cts.odb $(TOP_STAMPS)/9_groute.md5
	$(call run_openroad,pyxis_tr,9_groute,flow/pyxis_tr/global_route.tcl)

$(TOP)/10_routed.odb: $(TOP)/9_groute.odb $(TOP_STAMPS)/10_routed.md5
	$(call run_openroad,pyxis_tr,10_routed,flow/pyxis_tr/detail_route.tcl)

# Clock-pin slew first, then setup and hold on the layout with its new leaves
# Threshold-voltage swaps, which keep every wire
$(TOP)/11_eco_vt.odb: $(TOP)/10_routed.odb $(TOP_STAMPS)/11_eco_vt.md5
	$(call run_openroad,pyxis_tr,11_eco_vt,flow/pyxis_tr/eco_vt.tcl)
	$(call no_unmatched,pyxis_tr,11_eco_vt)
	$(call run_openroad,pyxis_tr,11_eco_vt_apply,flow/pyxis_tr/eco_vt_apply.tcl)

# Buffers at the last electrical misses, their route along the kept
# guides, and the threshold-voltage swaps again on that route, in two
# rounds: a pin that the first round's route puts near a limit gets its
# buffer in the second. A round that finds nothing to buffer hands its
# input on.
# $(call eco_round,INPUT,ROUTE,BUFFERED,VT,TAG,ROUND)
define eco_round
$(TOP)/$(2).odb: $(TOP)/$(1).odb $(TOP_STAMPS)/$(2).md5
	$$(call run_openroad,pyxis_tr,$(2),flow/pyxis_tr/eco_buffer.tcl,ECO_BUFFER_INPUT=$(1) ECO_BUFFER_TAG=eco_buffer$(5))
	$$(call no_unmatched,pyxis_tr,$(2))
	$$(call run_openroad,pyxis_tr,$(2)_apply,flow/pyxis_tr/eco_buffer_apply.tcl,ECO_BUFFER_INPUT=$(1) ECO_BUFFER_OUTPUT=$(2) ECO_BUFFER_TAG=eco_buffer$(5))

$(TOP)/$(3).odb: $(TOP)/$(2).odb $(TOP_STAMPS)/$(3).md5
	$$(call run_openroad,pyxis_tr,$(3),flow/pyxis_tr/eco_route.tcl,ROUTE_INPUT=$(2) ROUTE_OUTPUT=$(3) ROUTE_TAG=eco_route$(5))

$(TOP)/$(4).odb: $(TOP)/$(3).odb $(TOP_STAMPS)/$(4).md5
	$$(call run_openroad,pyxis_tr,$(4),flow/pyxis_tr/eco_vt.tcl,ECO_VT_INPUT=$(3) ECO_VT_TAG=eco_vt_round$(6))
	$$(call no_unmatched,pyxis_tr,$(4))
	$$(call run_openroad,pyxis_tr,$(4)_apply,flow/pyxis_tr/eco_vt_apply.tcl,ECO_VT_INPUT=$(3) ECO_VT_TAG=eco_vt_round$(6) ECO_VT_OUTPUT=$(4))
endef

$(eval $(call eco_round,11_eco_vt,12_eco_route,12_eco_buffer,13_eco_vt,,1))
$(eval $(call eco_round,13_eco_vt,14_eco_route,14_eco_buffer,15_eco_vt,2,2))

# Faster drivers for the leaves still near the clock-pin slew limit, which
# keep every wire
$(TOP)/16_eco_clock.odb: $(TOP)/15_eco_vt.odb $(TOP_STAMPS)/16_eco_clock.md5
	$(call run_openroad,pyxis_tr,16_eco_clock,flow/pyxis_tr/eco_clock.tcl,ECO_CLOCK_INPUT=15_eco_vt)
	$(call no_unmatched,pyxis_tr,16_eco_clock)
	$(call run_openroad,pyxis_tr,16_eco_clock_apply,flow/pyxis_tr/eco_vt_apply.tcl,ECO_VT_INPUT=15_eco_vt ECO_VT_TAG=eco_clock ECO_VT_OUTPUT=16_eco_clock)

# The finish reads the clock ECO's swaps, which keep every wire.
TOP_FINISH_INPUT := 16_eco_clock

$(TOP)/final.odb: $(TOP)/$(TOP_FINISH_INPUT).odb $(TOP_STAMPS)/final.md5
	$(call run_openroad,pyxis_tr,final,flow/pyxis_tr/finish.tcl,FINISH_INPUT=$(TOP_FINISH_INPUT))

# The stream reads final.def, which the finish stage writes with final.odb.
$(TOP)/final.gds: $(TOP)/final.odb $(TOP_STAMPS)/stream.md5
	@mkdir -p $(TOP)/logs
	@start=$$SECONDS; \
	$(PYTHON_EXE) flow/gds.py pyxis_tr $(TOP)/final.def $@ $(TOP)/tile/pyxis_tile.lef $(TILE)/final.gds \
	  > $(TOP)/logs/stream.log 2>&1 || { tail -n 30 $(TOP)/logs/stream.log; exit 1; }; \
	echo "pyxis_tr: stream $$((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

$(TOP_VIEWS)/pyxis_tr.lef $(TOP_VIEWS)/pyxis_tr.v $(TOP_VIEWS)/pyxis_tr.sdc &: $(TOP)/final.odb $(TOP_STAMPS)/views.md5
	$(call run_openroad,pyxis_tr,views,flow/pyxis_tr/views.tcl,VIEW=physical)

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output.
$(TOP_VIEWS)/pyxis_tr_%.lib $(TOP_VIEWS)/pyxis_tr_%.spef: $(TOP)/final.odb $(TOP_STAMPS)/views.md5
	$(call run_openroad,pyxis_tr,views_$*,flow/pyxis_tr/views.tcl,VIEW=timing CORNER=$(shell echo $* | tr a-z A-Z))
	$(call no_unmatched,pyxis_tr,views_$*)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# A picture is cheap to redo, so it follows the checkpoint's date alone.
$(TOP)/7_placed.png: $(TOP)/7_placed.odb flow/pyxis_tr/image.tcl
	$(call run_openroad,pyxis_tr,image,flow/pyxis_tr/image.tcl,QT_QPA_PLATFORM=offscreen STAGE=7_placed)

$(TOP)/final.png: $(TOP)/final.odb flow/pyxis_tr/image.tcl
	$(call run_openroad,pyxis_tr,image_final,flow/pyxis_tr/image.tcl,QT_QPA_PLATFORM=offscreen STAGE=final)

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
# $(call check_bad,SOURCE,LOG)
define check_bad
	@mkdir -p $(TOP)/logs
	@LEVEL=pyxis_tr SOURCE_FILE=$(1) $(OPENROAD) tests/cases/check_floorplan_top_bad.tcl > $(TOP)/logs/$(2)_build.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/$(2)_build.log; exit 1; }
	@if LEVEL=pyxis_tr DESIGN_FILE=$(TOP)/check_floorplan_bad.odb $(OPENROAD) scripts/check_floorplan_top.tcl \
	    > $(TOP)/logs/$(2).log 2>&1; then \
	  echo "check_floorplan_top passed a bad floorplan"; exit 1; fi
	@for item in tiles/columns tiles/orientation tiles/channels pins/west pins/north scan/stitched; do \
	  grep -q "^FAIL $$item:" $(TOP)/logs/$(2).log || { echo "check_floorplan_top missed $$item"; exit 1; }; \
	done
	@echo "check_floorplan_top rejects the bad floorplan as expected"
endef

top-check-bad: $(TOP)/7_placed.odb
	$(call check_bad,$<,check_floorplan_bad)

# The same checks on the finished layout, with its fill, tree and repairs
top-check-final: $(TOP)/final.odb
	$(call run_openroad,pyxis_tr,check_floorplan_final,scripts/check_floorplan_top.tcl,DESIGN_FILE=$<)
	@grep -E '^(PASS|FAIL|CHECK)' $(TOP)/logs/check_floorplan_final.log
	$(call check_bad,$<,check_floorplan_final_bad)
