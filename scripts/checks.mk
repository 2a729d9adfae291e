# ============================================================================
# checks.mk  Flat timing and floorplan figures of the final layouts
# ============================================================================

.PHONY: final-checks final-checks-bad flat-timing flat-timing-bad slvt-share slvt-share-bad
.PHONY: tile-final-check tile-final-check-bad top-final-check

CHECKS         := build/checks
CHECK_THREADS  := 2
CHECK_STA      := sta -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_OPENROAD := openroad -exit -no_init -threads $(CHECK_THREADS)

final-checks: flat-timing slvt-share tile-final-check top-final-check

final-checks-bad: flat-timing-bad slvt-share-bad tile-final-check-bad

# ============================================================================
# Flat timing
# ============================================================================

# The netlists and parasitics are those that sign-off exports and extracts
# for each level, so the flat run times exactly what the levels were signed
# off with, and its slack differs from the top's sign-off slack only by the
# tile's Liberty view. Each level's sign-off must have run in full first,
# because every run empties its output folder. The flow's own views
# (build/LEVEL/views) can be named instead on the command line.
FLAT_TILE_SIGNOFF ?= build/signoff/pyxis_tile
FLAT_TOP_SIGNOFF  ?= build/signoff/pyxis_tr
FLAT_TILE_NETLIST ?= $(FLAT_TILE_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_TILE_SPEF_SS ?= $(FLAT_TILE_SIGNOFF)/parasitics/SS.spef
FLAT_TILE_SPEF_FF ?= $(FLAT_TILE_SIGNOFF)/parasitics/FF.spef
FLAT_TOP_SPEF_SS  ?= $(FLAT_TOP_SIGNOFF)/parasitics/SS.spef
FLAT_TOP_SPEF_FF  ?= $(FLAT_TOP_SIGNOFF)/parasitics/FF.spef

# Placed databases have no clock tree, so an estimate from them is timed
# with FLAT_CLOCKS=ideal.
FLAT_CLOCKS ?= propagated
FLAT        := $(CHECKS)/flat_timing

# $(call flat_session,MODE,CORNER,SDC,FOLDER[,MORE_ENVIRONMENT])
# Prints the session's PASS and FAIL lines and returns its status.
define flat_session
mkdir -p $(4); \
status=0; \
MODE=$(1) CORNER=$(2) SDC=$(3) REPORTS=$(4) CLOCKS=$(FLAT_CLOCKS) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) TILE_SPEF=$(FLAT_TILE_SPEF_$(2)) \
  REFERENCE_SDC=$(FLAT_TOP_SIGNOFF)/timing/$(1)/$(2)/effective.sdc $(5) \
  $(CHECK_STA) scripts/flat_timing.tcl > $(4)/sta.log 2>&1 || status=1; \
grep -E '^(PASS|FAIL)' $(4)/sta.log || true; \
if ! grep -q '^CHECK' $(4)/sta.log; then \
  grep -m 1 '^Error' $(4)/sta.log || true; \
  echo "FAIL $(1)/$(subst SS,ss,$(subst FF,ff,$(2)))/run: sta stopped, see $(4)/sta.log"; status=1; \
fi; \
[ $$status -eq 0 ]
endef

# Setup and hold are judged in every session. Each mode and corner runs in
# a session of its own, as sign-off does.
flat-timing:
	@failed=0; \
	( $(call flat_session,func,SS,constraints/pyxis_tr/func.sdc,$(FLAT)/func_ss) ) || failed=1; \
	( $(call flat_session,func,FF,constraints/pyxis_tr/func.sdc,$(FLAT)/func_ff) ) || failed=1; \
	( $(call flat_session,shift,SS,constraints/pyxis_tr/shift.sdc,$(FLAT)/shift_ss) ) || failed=1; \
	( $(call flat_session,shift,FF,constraints/pyxis_tr/shift.sdc,$(FLAT)/shift_ff) ) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "FAIL flat-timing"; exit 1; fi; \
	echo "PASS flat-timing"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

FLAT_BAD := $(CHECKS)/flat_timing_bad

# $(call flat_bad,CASE,EXPECTED_ITEMS,MORE_ENVIRONMENT[,SDC])
define flat_bad
	@if ( $(call flat_session,func,SS,$(or $(4),constraints/pyxis_tr/func.sdc),$(FLAT_BAD)/$(1),$(3)) ) \
	    > $(FLAT_BAD)/$(1).txt 2>&1; then \
	  cat $(FLAT_BAD)/$(1).txt; echo "FAIL flat-timing-bad: the $(1) case passed"; exit 1; fi
	@for item in $(2); do \
	  grep -q "^FAIL func/ss/$$item:" $(FLAT_BAD)/$(1).txt \
	    || { cat $(FLAT_BAD)/$(1).txt; echo "FAIL flat-timing-bad: the $(1) case did not fail $$item"; exit 1; }; \
	done
	@grep '^FAIL' $(FLAT_BAD)/$(1).txt
	@echo "PASS flat-timing-bad: the $(1) case fails as expected"
endef

# The tight case raises the clock margins beyond any slack. The bare case
# gives every tile copy parasitics for its clock port alone. The missing and
# unlinked cases name a netlist that is not there and leave pyxis_tile
# undefined. The reference case names a sign-off SDC whose budgets count
# from another register.
flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	$(call flat_bad,missing,inputs,TOP_NETLIST=$(FLAT_BAD)/missing.v)
	$(call flat_bad,unlinked,link,TILE_NETLIST=$(FLAT_TOP_NETLIST))
	$(call flat_bad,tight,setup hold,,tests/cases/flat_timing_tight.sdc)
	$(call flat_bad,bare,parasitics,TILE_SPEF=tests/cases/flat_timing_clock_only.spef)
	$(call flat_bad,reference,reference,REFERENCE_SDC=tests/cases/flat_timing_reference.sdc)

# ============================================================================
# SLVT share
# ============================================================================

SLVT_TILE_LAYOUT ?= build/pyxis_tile/final.odb
SLVT_TOP_LAYOUT  ?= build/pyxis_tr/final.odb

# $(call slvt_run,LOG,TOP_LAYOUT,TILE_LAYOUT)
slvt_run = TOP_LAYOUT=$(2) TILE_LAYOUT=$(3) $(CHECK_OPENROAD) scripts/slvt_share.tcl > $(1) 2>&1

slvt-share:
	@mkdir -p $(CHECKS)
	@status=0; \
	$(call slvt_run,$(CHECKS)/slvt_share.log,$(SLVT_TOP_LAYOUT),$(SLVT_TILE_LAYOUT)) || status=1; \
	sed -n '/^PASS\|^FAIL\|^class/,/^CHECK/p' $(CHECKS)/slvt_share.log; \
	grep -q '^CHECK' $(CHECKS)/slvt_share.log || { echo "FAIL slvt/run: openroad stopped, see $(CHECKS)/slvt_share.log"; exit 1; }; \
	exit $$status

# Every RVT cell of the placed tile is swapped for its SLVT twin, which puts
# more than half of the design's cells in SLVT. The bad cases read the placed
# databases as they stand, so that they never start a stage of the flow.
slvt-share-bad:
	@mkdir -p $(CHECKS)/cases
	@SOURCE_FILE=$(TILE)/7_placed.odb CASE_FILE=$(CHECKS)/cases/slvt_tile.odb \
	  $(CHECK_OPENROAD) tests/cases/slvt_swap.tcl > $(CHECKS)/cases/slvt_swap.log 2>&1 \
	  || { tail -n 20 $(CHECKS)/cases/slvt_swap.log; exit 1; }
	@if $(call slvt_run,$(CHECKS)/slvt_share_bad.log,$(TOP)/7_placed.odb,$(CHECKS)/cases/slvt_tile.odb); then \
	  echo "FAIL slvt-share-bad: the swapped tile passed"; exit 1; fi
	@grep '^FAIL slvt/share:' $(CHECKS)/slvt_share_bad.log \
	  || { tail -n 20 $(CHECKS)/slvt_share_bad.log; echo "FAIL slvt-share-bad: the share was not reported"; exit 1; }
	@echo "PASS slvt-share-bad: the swapped tile fails as expected"

# ============================================================================
# Floorplan figures of the final layouts
# ============================================================================

TILE_FINAL ?= $(TILE)/final.odb
TOP_FINAL  ?= $(TOP)/final.odb

# $(call floorplan_run,LEVEL,SCRIPT,DESIGN_FILE,LOG)
define floorplan_run
echo "$(3)"; \
if [ ! -f $(3) ]; then echo "FAIL $(1): $(3) is missing"; exit 1; fi; \
status=0; \
LEVEL=$(1) DESIGN_FILE=$(3) $(CHECK_OPENROAD) $(2) > $(4) 2>&1 || status=1; \
grep -E '^(PASS|FAIL|CHECK)' $(4) || { tail -n 20 $(4); echo "FAIL $(1): openroad stopped"; }; \
[ $$status -eq 0 ]
endef

# The placed database is checked beside the final one, so that the growth
# from the clock tree, hold repair and routing shows in the utilization.
tile-final-check:
	@mkdir -p $(CHECKS)
	@failed=0; \
	( $(call floorplan_run,pyxis_tile,scripts/check_floorplan.tcl,$(TILE)/7_placed.odb,$(CHECKS)/tile_placed.log) ) || failed=1; \
	( $(call floorplan_run,pyxis_tile,scripts/check_floorplan.tcl,$(TILE_FINAL),$(CHECKS)/tile_final.log) ) || failed=1; \
	[ $$failed -eq 0 ]

# The thinned tile is filled after a sixth of its logic cells are removed.
# The fill must not hide the low utilization.
tile-final-check-bad:
	@mkdir -p $(CHECKS)/cases
	@SOURCE_FILE=$(TILE)/7_placed.odb CASE_FILE=$(CHECKS)/cases/thinned_tile.odb \
	  $(CHECK_OPENROAD) tests/cases/thinned_tile.tcl > $(CHECKS)/cases/thinned_tile.log 2>&1 \
	  || { tail -n 20 $(CHECKS)/cases/thinned_tile.log; exit 1; }
	@if LEVEL=pyxis_tile DESIGN_FILE=$(CHECKS)/cases/thinned_tile.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl \
	    > $(CHECKS)/tile_final_bad.log 2>&1; then \
	  echo "FAIL tile-final-check-bad: the thinned tile passed"; exit 1; fi
	@grep '^FAIL placement/utilization:' $(CHECKS)/tile_final_bad.log \
	  || { tail -n 20 $(CHECKS)/tile_final_bad.log; echo "FAIL tile-final-check-bad: utilization was not reported"; exit 1; }
	@echo "PASS tile-final-check-bad: the thinned tile fails as expected"

# The channel widths come from the top's own floorplan check, run here on
# the final layout.
top-final-check:
	@mkdir -p $(CHECKS)
	@$(call floorplan_run,pyxis_tr,scripts/check_floorplan_top.tcl,$(TOP_FINAL),$(CHECKS)/top_final.log)
