# ============================================================================
# handoff.mk  Hand-off views of both levels and their read-back
# ============================================================================

.PHONY: handoff handoff-check handoff-check-bad

HANDOFF          := build/handoff
HANDOFF_STAMPS   := build/handoff_work/stamps
HANDOFF_WORK     := build/handoff_work
HANDOFF_RUN      ?= unnamed
HANDOFF_THREADS  := 4
HANDOFF_OPENROAD := openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_LEVELS   := pyxis_tile pyxis_tr
HANDOFF_MODES    := func shift
HANDOFF_CORNERS  := ss tt ff
HANDOFF_COMMIT    = $(shell git rev-parse --short=12 HEAD)$(shell git diff --quiet HEAD -- || echo +modified)

# $(call handoff_level_files,LEVEL)
handoff_level_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v $(1)_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc \
    timing/$(1)_$(mode)_$(corner).txt timing/$(1)_$(mode)_$(corner).rpt)) \
  $(1)_timing.txt)

HANDOFF_FILES := $(HANDOFF)/integration.rst $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_files,$(level)))

handoff: $(HANDOFF)/MANIFEST.tsv
	@$(MAKE) --no-print-directory handoff-check

# $(call handoff_session,LEVEL,LOG,SCRIPT,MORE_ENVIRONMENT)
define handoff_session
	@mkdir -p build/$(1)/logs
	@start=$$SECONDS; \
	LEVEL=$(1) HANDOFF_THREADS=$(HANDOFF_THREADS) $(4) $(HANDOFF_OPENROAD) $(3) > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(1): $(2) $$((SECONDS - start)) s"
endef

# ============================================================================
# Views of the final databases
# ============================================================================

define copy_view
	@mkdir -p $(@D)
	@cp $< $@.partial
	@mv $@.partial $@
endef

$(HANDOFF)/pyxis_tile/pyxis_tile.gds: $(TILE)/final.gds
	$(copy_view)

$(HANDOFF)/pyxis_tr/pyxis_tr.gds: $(TOP)/final.gds
	$(copy_view)

$(HANDOFF)/pyxis_tile/%: $(TILE)/views/%
	$(copy_view)

$(HANDOFF)/pyxis_tr/%: $(TOP_VIEWS)/%
	$(copy_view)

$(HANDOFF)/integration.rst: doc/integration.rst
	$(copy_view)

$(HANDOFF_STAMPS)/netlist_%.md5:     flow/handoff/netlist.tcl flow/common.tcl flow/%/settings.tcl
$(HANDOFF_STAMPS)/timing_pyxis_tile.md5: flow/handoff/timing.tcl flow/handoff/session.tcl flow/common.tcl \
                                     flow/pyxis_tile/settings.tcl $(TILE_SDC)
$(HANDOFF_STAMPS)/timing_pyxis_tr.md5: flow/handoff/timing.tcl flow/handoff/session.tcl flow/common.tcl \
                                     flow/pyxis_tr/settings.tcl $(TOP_SDC) $(TOP_TILE)

$(HANDOFF)/pyxis_tile/pyxis_tile_pg.v: $(TILE)/final.odb $(HANDOFF_STAMPS)/netlist_pyxis_tile.md5
	$(call handoff_session,pyxis_tile,handoff_netlist,flow/handoff/netlist.tcl,NETLIST_OUT=$@)

$(HANDOFF)/pyxis_tr/pyxis_tr_pg.v: $(TOP)/final.odb $(HANDOFF_STAMPS)/netlist_pyxis_tr.md5
	$(call handoff_session,pyxis_tr,handoff_netlist,flow/handoff/netlist.tcl,NETLIST_OUT=$@)

# ----------------------------------------------------------------------------
# Constraints and timing, one mode and corner a session
# ----------------------------------------------------------------------------

# The session reads the mode's own SDC on the final database with the views'
# parasitics, writes it again with every port budget resolved to a plain
# delay, and times the database. The read-back check times the views with
# the written SDC and must find the same figures.
# $(call handoff_timing,LEVEL,BUILD,MODE,CORNER)
define handoff_timing
$(HANDOFF)/$(1)/$(1)_$(3)_$(4).sdc $(HANDOFF)/$(1)/timing/$(1)_$(3)_$(4).txt $(HANDOFF)/$(1)/timing/$(1)_$(3)_$(4).rpt &: \
    $(2)/final.odb $(2)/views/$(1)_$(4).spef $(HANDOFF_STAMPS)/timing_$(1).md5
	$$(call handoff_session,$(1),handoff_$(3)_$(4),flow/handoff/timing.tcl,MODE=$(3) CORNER=$(shell echo $(4) | tr a-z A-Z) \
	  HANDOFF_WORK=$(HANDOFF_WORK)/$(1) SDC_OUT=$(HANDOFF)/$(1)/$(1)_$(3)_$(4).sdc \
	  FIGURES_OUT=$(HANDOFF)/$(1)/timing/$(1)_$(3)_$(4).txt PATHS_OUT=$(HANDOFF)/$(1)/timing/$(1)_$(3)_$(4).rpt)
	$$(call no_unmatched,$(1),handoff_$(3)_$(4))
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing,pyxis_tile,$(TILE),$(mode),$(corner)))\
  $(eval $(call handoff_timing,pyxis_tr,$(TOP),$(mode),$(corner)))))

# The summary and the manifest name the run and commit, so they are written
# on every call.
# $(call handoff_summary,LEVEL)
define handoff_summary
$(HANDOFF)/$(1)/$(1)_timing.txt: flow/handoff/summary.py FORCE \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/timing/$(1)_$(mode)_$(corner).txt))
	@python3 flow/handoff/summary.py $(1) $(HANDOFF_RUN) $(HANDOFF_COMMIT) $$@ $$(filter %.txt,$$^)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_summary,$(level))))

# ============================================================================
# Manifest
# ============================================================================

$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) FORCE
	@{ printf '# Pyxis-TR hand-off, run %s, commit %s\n' '$(HANDOFF_RUN)' '$(HANDOFF_COMMIT)'; \
	  printf 'file\tbytes\tsha256\tcommit\trun\n'; \
	  for file in $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)); do \
	    printf '%s\t%s\t%s\t%s\t%s\n' $$file $$(stat -c %s $(HANDOFF)/$$file) \
	      $$(sha256sum $(HANDOFF)/$$file | cut -d ' ' -f 1) '$(HANDOFF_COMMIT)' '$(HANDOFF_RUN)'; \
	  done; } > $@.partial
	@mv $@.partial $@
	@echo "handoff: $$(($$(wc -l < $@) - 2)) files listed in $@"

# ============================================================================
# Read-back check
# ============================================================================

# The check reads the folder as an integrator would and builds nothing, so
# a missing view fails it. Each session's log stays in the work folder.
HANDOFF_DIR         ?= $(HANDOFF)
HANDOFF_CHECK_WORK  ?= $(HANDOFF_WORK)/check
HANDOFF_CHECK_LIMIT := 1800
HANDOFF_SESSIONS    ?= $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                         $(foreach corner,$(HANDOFF_CORNERS),$(level)/$(mode)/$(corner))))
HANDOFF_STREAMS     ?= $(HANDOFF_LEVELS)

# Every listed file with its size and checksum, and no file left unlisted
define manifest_check
manifest=$(HANDOFF_DIR)/MANIFEST.tsv; \
if [ ! -f $$manifest ]; then echo "FAIL manifest: $$manifest is missing"; exit 1; fi; \
bad=0; listed=0; \
while IFS=$$'\t' read -r file bytes sum rest; do \
  case "$$file" in '#'*|file) continue ;; esac; \
  listed=$$((listed + 1)); \
  if [ ! -f $(HANDOFF_DIR)/$$file ]; then echo "FAIL manifest: $$file is missing"; bad=1; continue; fi; \
  [ "$$(stat -L -c %s $(HANDOFF_DIR)/$$file)" = "$$bytes" ] || { echo "FAIL manifest: $$file size differs"; bad=1; }; \
  [ "$$(sha256sum $(HANDOFF_DIR)/$$file | cut -d ' ' -f 1)" = "$$sum" ] || { echo "FAIL manifest: $$file checksum differs"; bad=1; }; \
done < $$manifest; \
for file in $$(cd $(HANDOFF_DIR) && find -L . -type f ! -name MANIFEST.tsv | sed 's|^\./||'); do \
  cut -f 1 $$manifest | grep -qxF "$$file" || { echo "FAIL manifest: $$file is not listed"; bad=1; }; \
done; \
[ $$listed -gt 0 ] || { echo "FAIL manifest: no file listed"; bad=1; }; \
[ $$bad -eq 0 ] && echo "PASS manifest: $$listed files, sizes and checksums agree"
endef

# $(call check_session,SESSION) for a session named LEVEL/MODE/CORNER
define check_session
IFS=/ read -r level mode corner <<< "$(1)"; \
log=$(HANDOFF_CHECK_WORK)/$${level}_$${mode}_$${corner}.log; \
status=0; \
LEVEL=$$level MODE=$$mode CORNER=$$(echo $$corner | tr a-z A-Z) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  HANDOFF_DIR=$(HANDOFF_DIR) FIGURES=$(HANDOFF_DIR)/$$level/timing/$${level}_$${mode}_$${corner}.txt \
  CHECK_WORK=$(HANDOFF_CHECK_WORK)/$$level \
  timeout $(HANDOFF_CHECK_LIMIT) $(HANDOFF_OPENROAD) flow/handoff/check.tcl > $$log 2>&1 || status=1; \
grep -E '^(PASS|FAIL)' $$log || true; \
if grep "$(UNMATCHED)" $$log; then echo "FAIL $(1)/sdc: constraints name objects that are not there"; status=1; \
elif grep -q "^[A-Z]* $(1)/constraints:" $$log; then echo "PASS $(1)/sdc: every object named is there"; fi; \
if ! grep -q '^CHECK' $$log; then \
  grep -m 1 -E '^Error|Signal' $$log || true; \
  echo "FAIL $(1)/run: openroad stopped, see $$log"; status=1; \
fi; \
[ $$status -eq 0 ]
endef

# $(call check_program,NAME,COMMAND)
define check_program
log=$(HANDOFF_CHECK_WORK)/$(1).log; \
status=0; \
timeout $(HANDOFF_CHECK_LIMIT) $(2) > $$log 2>&1 || status=1; \
grep -E '^(PASS|FAIL)' $$log || true; \
if ! grep -q '^CHECK' $$log; then tail -n 5 $$log; echo "FAIL $(1)/run: stopped, see $$log"; status=1; fi; \
[ $$status -eq 0 ]
endef

handoff-check:
	@rm -rf $(HANDOFF_CHECK_WORK)
	@mkdir -p $(HANDOFF_CHECK_WORK)
	@start=$$SECONDS; \
	results=$(HANDOFF_CHECK_WORK)/results.txt; \
	: > $$results; \
	( $(manifest_check) ) >> $$results || echo "FAIL manifest" >> $$results; \
	for level in $(HANDOFF_LEVELS); do \
	  ( $(call check_program,$$level-netlist,python3 flow/handoff/check_netlist.py $$level \
	      $(HANDOFF_DIR)/$$level/$$level.v $(HANDOFF_DIR)/$$level/$${level}_pg.v) ) >> $$results || echo "FAIL $$level/netlist" >> $$results; \
	done; \
	for level in $(HANDOFF_STREAMS); do \
	  tile=$$([ $$level = pyxis_tr ] && echo pyxis_tile || true); \
	  ( $(call check_program,$$level-gds,$(PYTHON_EXE) flow/handoff/check_gds.py $$level \
	      $(HANDOFF_DIR)/$$level/$$level.gds $(HANDOFF_DIR)/$$level/$$level.lef $$tile) ) >> $$results || echo "FAIL $$level/gds" >> $$results; \
	done; \
	for session in $(HANDOFF_SESSIONS); do \
	  ( $(call check_session,$$session) ) >> $$results || echo "FAIL $$session" >> $$results; \
	done; \
	cat $$results; \
	passed=$$(grep -c '^PASS' $$results || true); \
	failed=$$(grep -c '^FAIL' $$results || true); \
	echo "handoff-check: $$passed passed, $$failed failed in $$((SECONDS - start)) s"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

HANDOFF_CASES := $(HANDOFF_WORK)/cases

# Each case damages a linked copy of the folder and runs only the sessions
# that must see the damage. The case fails unless the check fails with
# every item listed.
# $(call handoff_bad,CASE,SESSIONS,STREAMS,EXPECTED_ITEMS)
define handoff_bad
	@tests/cases/handoff_damage.sh $(HANDOFF) $(HANDOFF_CASES)/$(1) $(1)
	@if $(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_CASES)/$(1) \
	    HANDOFF_CHECK_WORK=$(HANDOFF_CASES)/$(1)_check HANDOFF_SESSIONS="$(2)" HANDOFF_STREAMS="$(3)" \
	    > $(HANDOFF_CASES)/$(1).txt 2>&1; then \
	  cat $(HANDOFF_CASES)/$(1).txt; echo "FAIL handoff-check-bad: the $(1) case passed"; exit 1; fi
	@for item in $(4); do \
	  grep -q "^FAIL $$item[: ]" $(HANDOFF_CASES)/$(1).txt \
	    || { cat $(HANDOFF_CASES)/$(1).txt; echo "FAIL handoff-check-bad: the $(1) case did not fail $$item"; exit 1; }; \
	done
	@grep '^FAIL' $(HANDOFF_CASES)/$(1).txt
	@echo "PASS handoff-check-bad: the $(1) case fails as expected"
endef

# A tile view missing, a constraint on a port that the top does not have,
# the result outputs left without output delays, a pin renamed in the
# tile's abstract and Liberty view, the tile's stream in place of the top's,
# and a cell of the netlist without its VDD pin.
handoff-check-bad:
	@mkdir -p $(HANDOFF_CASES)
	$(call handoff_bad,missing,pyxis_tr/func/ss,,pyxis_tr/func/ss/inputs manifest)
	$(call handoff_bad,port,pyxis_tr/func/ss,,pyxis_tr/func/ss/sdc manifest)
	$(call handoff_bad,unconstrained,pyxis_tile/func/ss,,pyxis_tile/func/ss/constraints pyxis_tile/func/ss/port/res_/hold manifest)
	$(call handoff_bad,pins,pyxis_tile/func/ss,,pyxis_tile/func/ss/lef pyxis_tile/func/ss/liberty manifest)
	$(call handoff_bad,stream,,pyxis_tr,pyxis_tr/gds/top manifest)
	$(call handoff_bad,supplies,,,pyxis_tile/netlist/supplies manifest)
