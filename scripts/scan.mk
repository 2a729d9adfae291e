# ============================================================================
# scan.mk  Scan flush, four-state reset and reset view checks
# ============================================================================

.PHONY: scan-flush scan-flush-tile scan-flush-top scan-flush-bad scan-flush-placed
.PHONY: four-state four-state-bad reset-view reset-view-bad

DFT      := build/dft
DFT_JOBS := 2

SCAN_TILE_NETLIST ?= build/pyxis_tile/views/pyxis_tile.v
SCAN_TOP_NETLIST  ?= build/pyxis_tr/views/pyxis_tr.v

# ============================================================================
# Cell models
# ============================================================================

# Logic function only, so one corner serves. Every flavour can appear after
# repair.
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
SCAN_LIBERTY := $(foreach vt,LVT RVT SLVT, \
                  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
SCAN_LEF := $(foreach tag,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

$(DFT)/cells.v: scripts/scan_flush_cells.py
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(DFT)/liberty.log \
	  -p '$(foreach file,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(file);) write_verilog -noattr $(DFT)/liberty_cells.v'
	python3 scripts/scan_flush_cells.py --models $(DFT)/liberty_cells.v \
	  --liberty $(filter %SEQ_LVT_TT_nldm_220123.lib %SEQ_RVT_TT_nldm_220123.lib %SEQ_SLVT_TT_nldm_220123.lib,$(SCAN_LIBERTY)) \
	  --lef $(SCAN_LEF) --output $@

# ============================================================================
# Scan flush
# ============================================================================

# A pattern longer than the longest chain is shifted through every chain at
# the 10 ns shift clock and must come out after the traced length, with the
# traced inversion. Verilator is used because Icarus took 29 s for the tile
# alone, which scales to about 15 minutes for the top with its 16 tiles.
SCAN_FLUSH := CELLS=$(DFT)/cells.v JOBS=$(DFT_JOBS) scripts/scan_flush.sh

scan-flush: scan-flush-tile scan-flush-top

scan-flush-tile: $(DFT)/cells.v
	@$(SCAN_FLUSH) $(DFT)/tile pyxis_tile $(SCAN_TILE_NETLIST)

scan-flush-top: $(DFT)/cells.v
	@$(SCAN_FLUSH) $(DFT)/top pyxis_tr $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)

# ----------------------------------------------------------------------------
# Placed netlists
# ----------------------------------------------------------------------------

# Netlists written from the placed databases serve before the final views
# exist. The databases are read as they stand, so that this target never
# starts a stage of the flow.
scan-flush-placed:
	@mkdir -p $(DFT)
	@for level in pyxis_tile pyxis_tr; do \
	  DESIGN_FILE=build/$$level/7_placed.odb NETLIST=$(DFT)/$${level}_placed.v \
	    openroad -exit -no_init -threads 1 scripts/scan_flush_netlist.tcl > $(DFT)/$${level}_placed.log 2>&1 \
	    || { tail -n 20 $(DFT)/$${level}_placed.log; echo "FAIL scan flush $$level: no placed netlist"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory scan-flush \
	  SCAN_TILE_NETLIST=$(DFT)/pyxis_tile_placed.v SCAN_TOP_NETLIST=$(DFT)/pyxis_tr_placed.v

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Two damaged copies of the top netlist. In chain 4 one flop is skipped, so
# its input net forks, which the trace must report. In chain 12 one flop has
# its scan enable tied low, which only the simulation can see.
SCAN_BAD := $(DFT)/bad

# $(call scan_bad,CASE,DAMAGE,CHAIN,EXPECTED_LINE)
define scan_bad
	@rm -rf $(SCAN_BAD)/$(1)
	python3 tests/cases/scan_flush_damage.py $(2) --chain $(3) --cells $(DFT)/cells.v --top pyxis_tr \
	  --output $(SCAN_BAD)/$(1)/pyxis_tr.v $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
	@if $(SCAN_FLUSH) $(SCAN_BAD)/$(1) pyxis_tr $(SCAN_BAD)/$(1)/pyxis_tr.v $(SCAN_TILE_NETLIST) \
	    > $(SCAN_BAD)/$(1).log 2>&1; then \
	  echo "FAIL scan-flush-bad: the flush passed the $(1) damage in chain $(3)"; exit 1; fi
	@grep -E '^FAIL' $(SCAN_BAD)/$(1).log
	@grep -q '$(4)' $(SCAN_BAD)/$(1).log \
	  || { echo "FAIL scan-flush-bad: the $(1) damage was not reported in chain $(3)"; exit 1; }
	@echo "PASS scan-flush-bad: the $(1) damage fails chain $(3)"
endef

scan-flush-bad: $(DFT)/cells.v
	$(call scan_bad,skip,skip,4,^FAIL scan trace pyxis_tr: chain 4 of pyxis_tr: after [0-9]* flops net .* reaches .*/SI.*/SI$$)
	$(call scan_bad,enable,enable,12,^FAIL scan flush chain 12: )
	@! grep -E '^FAIL scan flush chain ([0-9]|1[013-9]):' $(SCAN_BAD)/enable.log \
	  || { echo "FAIL scan-flush-bad: the enable damage failed other chains too"; exit 1; }

# ============================================================================
# Four-state reset simulation
# ============================================================================

# Icarus on the RTL from an all-X start. Each run applies both resets at their
# minimum lengths with the clocks running and checks the control outputs
# after them. The top runs have the resets together, overlapping, and apart
# with the compute reset last. The kit's clock gate takes its model from the
# cell models.
FOUR_STATE      := $(DFT)/four_state
FOUR_STATE_TOP  := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pyxis_tr.json"))["files"]))')
FOUR_STATE_TILE := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pyxis_tile.json"))["files"]))')

# Icarus widens the sensitivity of always_comb blocks with constant part
# selects to the whole vector. The result is unchanged, so that notice is
# left out of the lines shown when a build fails.
# $(call four_state_build,NAME,TOP_MODULE,RTL_DIR,FILES,BENCH)
define four_state_build
	@mkdir -p $(FOUR_STATE)
	@timeout 600 iverilog -g2012 -I$(3) -s $(2) -o $(FOUR_STATE)/$(1).vvp $(DFT)/cells.v $(4) $(5) \
	  > $(FOUR_STATE)/$(1).build.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(FOUR_STATE)/$(1).build.log | tail -n 20; \
	       echo "FAIL four-state $(1): Icarus build failed or timed out"; exit 1; }
endef

# $(call four_state_run,NAME,PLUSARGS)
define four_state_run
	@timeout 600 vvp -n $(FOUR_STATE)/$(1).vvp $(2) > $(FOUR_STATE)/$(1).run.log 2>&1 \
	  || { tail -n 20 $(FOUR_STATE)/$(1).run.log; echo "FAIL four-state $(1) $(2): the simulation stopped"; exit 1; }
	@grep -E '^(PASS|FAIL)' $(FOUR_STATE)/$(1).run.log
	@grep -q '^PASS four-state' $(FOUR_STATE)/$(1).run.log && ! grep -q '^FAIL' $(FOUR_STATE)/$(1).run.log
endef

four-state: $(DFT)/cells.v
	$(call four_state_build,pyxis_tile,four_state_tile_tb,rtl,$(FOUR_STATE_TILE),scripts/four_state_tile_tb.sv)
	$(call four_state_run,pyxis_tile,+rst_ps=20300)
	$(call four_state_run,pyxis_tile,+rst_ps=13700)
	$(call four_state_build,pyxis_tr,four_state_tb,rtl,$(FOUR_STATE_TOP),scripts/four_state_tb.sv)
	$(call four_state_run,pyxis_tr,+rst_ps=20300 +fabric_rst_ps=20300)
	$(call four_state_run,pyxis_tr,+rst_ps=13700 +fabric_rst_ps=17900)
	$(call four_state_run,pyxis_tr,+rst_ps=29150 +fabric_rst_ps=12600)

# The bad case is the RTL without the reset of the phase accumulator, which
# stays unknown until the first slot start loads it, so the slip outputs of
# the blocks before it must be reported. Note that Icarus, like any Verilog
# simulator, takes the else branch of an unknown if and the default of an
# unknown case. A lost reset on a register that such a default rewrites, as
# the AHB-Lite slave's state register, is therefore not seen here.
FOUR_STATE_BAD := $(FOUR_STATE)/bad

four-state-bad: $(DFT)/cells.v
	@rm -rf $(FOUR_STATE_BAD)
	@mkdir -p $(FOUR_STATE_BAD)
	@cp -r rtl $(FOUR_STATE_BAD)/rtl
	sed -f tests/cases/four_state_no_phase_reset.sed rtl/pyxis_timing_loop.sv > $(FOUR_STATE_BAD)/rtl/pyxis_timing_loop.sv
	@! cmp -s rtl/pyxis_timing_loop.sv $(FOUR_STATE_BAD)/rtl/pyxis_timing_loop.sv \
	  || { echo "FAIL four-state-bad: the sed script changed nothing"; exit 1; }
	$(call four_state_build,bad,four_state_tb,$(FOUR_STATE_BAD)/rtl,$(patsubst rtl/%,$(FOUR_STATE_BAD)/rtl/%,$(FOUR_STATE_TOP)),scripts/four_state_tb.sv)
	@if timeout 600 vvp -n $(FOUR_STATE)/bad.vvp +rst_ps=20300 +fabric_rst_ps=20300 > $(FOUR_STATE)/bad.run.log 2>&1 \
	    && grep -q '^PASS four-state' $(FOUR_STATE)/bad.run.log; then \
	  echo "FAIL four-state-bad: the RTL without the phase reset passed"; exit 1; fi
	@grep -E '^FAIL' $(FOUR_STATE)/bad.run.log | head -n 4
	@grep -q '^FAIL four-state pyxis_tr: east_slip is x' $(FOUR_STATE)/bad.run.log \
	  || { echo "FAIL four-state-bad: east_slip was not reported"; exit 1; }
	@echo "PASS four-state-bad: the missing phase reset leaves east_slip unknown"

# ============================================================================
# Reset view
# ============================================================================

# fabric_compute_reset_n asserts asynchronously with rst_n and resets nothing
# in the fabric domain. Its fan-out in the elaborated RTL must end at the
# first stage of a sync_cell, and nowhere else: no other register, clock-gate
# enable or output port. Sign-off's crossing check does not judge reset-domain
# crossings, so this one is the project's own.
RESET_VIEW     := $(DFT)/reset_view
RESET_VIEW_BAD := $(RESET_VIEW)/bad

reset-view:
	@mkdir -p $(RESET_VIEW)
	python3 scripts/reset_view.py --view fabric_compute_reset_n --work $(RESET_VIEW)/good

reset-view-bad:
	@rm -rf $(RESET_VIEW_BAD)
	@mkdir -p $(RESET_VIEW_BAD)
	@cp -r rtl $(RESET_VIEW_BAD)/rtl
	sed -f tests/cases/reset_view_unsynchronized.sed rtl/pyxis_ahb_slave.sv > $(RESET_VIEW_BAD)/rtl/pyxis_ahb_slave.sv
	@! cmp -s rtl/pyxis_ahb_slave.sv $(RESET_VIEW_BAD)/rtl/pyxis_ahb_slave.sv \
	  || { echo "FAIL reset-view-bad: the sed script changed nothing"; exit 1; }
	@if python3 scripts/reset_view.py --view fabric_compute_reset_n --rtl $(RESET_VIEW_BAD)/rtl \
	    --work $(RESET_VIEW_BAD)/work > $(RESET_VIEW_BAD)/check.log 2>&1; then \
	  cat $(RESET_VIEW_BAD)/check.log; echo "FAIL reset-view-bad: the unsynchronized view passed"; exit 1; fi
	@grep -E '^FAIL' $(RESET_VIEW_BAD)/check.log | head -n 4
	@grep -q '^FAIL reset-view fabric_compute_reset_n: reaches u_control.u_ahb_slave.state ' $(RESET_VIEW_BAD)/check.log \
	  || { echo "FAIL reset-view-bad: the state register was not reported"; exit 1; }
	@echo "PASS reset-view-bad: the unsynchronized view is reported at the state register"
