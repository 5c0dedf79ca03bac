include tools/tools.mk

FLOW_DIR = build/flow
FUNC_SDC = constraints/charoite.func.sdc
FLOW_COMMON = flow/settings.tcl flow/load.tcl flow/timing.tcl $(FUNC_SDC)
WRAPPER_SOURCES = $(wildcard rtl/wrappers/*.sv)
MODEL_SOURCES = $(wildcard rtl/models/*.sv)

# run a layout stage and show the end of its log if it fails
define run_stage
	mkdir -p $(FLOW_DIR)
	$(LAYOUT) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || (tail -20 $(FLOW_DIR)/$(1).log; exit 1)
endef

.PHONY: synth floorplan place early check-floorplan check-floorplan-bad equivalence picture check-wrappers loop-slack

# synthesis
RTL_LIST ?= $(FLOW_DIR)/synth/files.txt

$(FLOW_DIR)/synth/files.txt: design.json scripts/rtl_files.py
	mkdir -p $(FLOW_DIR)/synth
	python3 scripts/rtl_files.py > $@

$(FLOW_DIR)/synth/charoite.v: $(RTL_LIST) $(shell cat $(RTL_LIST) 2>/dev/null) tools/synth.tcl $(FUNC_SDC)
	mkdir -p $(FLOW_DIR)/synth
	$(SYNTHESIS) charoite $(FUNC_SDC) $(FLOW_DIR)/synth $(RTL_LIST) > $(FLOW_DIR)/synth/synth.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/synth/synth.log; exit 1)

synth: $(FLOW_DIR)/synth/charoite.v

# layout stages, each from the database of the one before
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth/charoite.v flow/floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,floorplan)

$(FLOW_DIR)/power_grid.odb: $(FLOW_DIR)/floorplan.odb flow/power_grid.tcl $(FLOW_COMMON)
	$(call run_stage,power_grid)

$(FLOW_DIR)/scan_swap.odb: $(FLOW_DIR)/power_grid.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call run_stage,scan_swap)

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/scan_swap.odb flow/global_place.tcl $(FLOW_COMMON)
	$(call run_stage,global_place)

$(FLOW_DIR)/scan_stitch.odb: $(FLOW_DIR)/global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call run_stage,scan_stitch)

$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/scan_stitch.odb flow/spares.tcl $(FLOW_COMMON)
	$(call run_stage,spares)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/spares.odb flow/place.tcl $(FLOW_COMMON)
	$(call run_stage,place)

$(FLOW_DIR)/reports/place_summary.txt: $(FLOW_DIR)/place.odb flow/placed_timing.tcl $(FLOW_COMMON)
	$(call run_stage,placed_timing)
	cat $@

floorplan: $(FLOW_DIR)/power_grid.odb

place: $(FLOW_DIR)/reports/place_summary.txt

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/picture.log; exit 1)

picture: $(FLOW_DIR)/place.png

# slack of the merge loop's select, pair read and pT gate paths at placement
$(FLOW_DIR)/reports/loop_slack.txt: $(FLOW_DIR)/place.odb scripts/loop_slack.tcl
	$(LAYOUT) scripts/loop_slack.tcl > $(FLOW_DIR)/loop_slack.log 2>&1 || (tail -20 $(FLOW_DIR)/loop_slack.log; exit 1)
	grep '^loop_slack' $(FLOW_DIR)/loop_slack.log > $@
	cat $@

loop-slack: $(FLOW_DIR)/reports/loop_slack.txt

# checks
early: $(FLOW_DIR)/place.odb
	signoff run signoff/charoite.toml --early $(FLOW_DIR)/place.def

check-floorplan: $(FLOW_DIR)/place.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/place.def

# the bad floorplans must fail: a turned macro and a misplaced pin, and release 1.4.1's outline with its old macro
# places, a pin on another layer, two pins swapped and a bank whose supply grid cuts an M9 strap
check-floorplan-bad:
	mkdir -p $(FLOW_DIR)
	! python3 scripts/check_floorplan.py tests/cases/floorplan_bad/place.def > $(FLOW_DIR)/floorplan_bad.txt
	cat $(FLOW_DIR)/floorplan_bad.txt
	grep -q '^FAIL macros' $(FLOW_DIR)/floorplan_bad.txt
	grep -q '^FAIL pins: bcast_in\[0\] is on the east edge' $(FLOW_DIR)/floorplan_bad.txt
	! python3 scripts/check_floorplan.py --all tests/cases/floorplan_bad/outline.def > $(FLOW_DIR)/floorplan_bad_outline.txt
	grep -E '^FAIL (outline|macros: u_store.u_even|keep-outs|pins: (s_cand_tdata\[0\] is on|the west edge.s order))' \
	  $(FLOW_DIR)/floorplan_bad_outline.txt
	grep -q '^FAIL outline: die 26750.0 um2 is over the goal of 21400 um2' $(FLOW_DIR)/floorplan_bad_outline.txt
	grep -q '^FAIL macros: u_store.u_even_bank.u_ram stands at' $(FLOW_DIR)/floorplan_bad_outline.txt
	grep -q '^FAIL pins: s_cand_tdata\[0\] is on M6, and on M4' $(FLOW_DIR)/floorplan_bad_outline.txt
	grep -q "^FAIL pins: the west edge's order differs" $(FLOW_DIR)/floorplan_bad_outline.txt
	grep -q '^FAIL keep-outs: the supply grid of u_matrix.g_bank\[0\].u_bank.u_ram ends at x 38.474' \
	  $(FLOW_DIR)/floorplan_bad_outline.txt

equivalence: $(FLOW_DIR)/place.odb $(RTL_LIST)
	$(EQUIVALENCE) $(FLOW_DIR)/place.v $(RTL_LIST) $(FLOW_DIR)/equivalence

check-wrappers:
	mkdir -p $(FLOW_DIR)/wrappers
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Mdir $(FLOW_DIR)/wrappers/verilator \
	  $(MODEL_SOURCES) $(WRAPPER_SOURCES) tests/cases/wrappers_tb.sv --top-module wrappers_tb > $(FLOW_DIR)/wrappers/build.log 2>&1
	$(FLOW_DIR)/wrappers/verilator/Vwrappers_tb | tee $(FLOW_DIR)/wrappers/verilator.log | grep -qx 'wrappers: 1 passed, 0 failed'
	$(SIMULATOR) $(MODEL_SOURCES) $(WRAPPER_SOURCES) tests/cases/wrappers_tb.sv --top wrappers_tb \
	  | tee $(FLOW_DIR)/wrappers/simulator.log | grep -qx 'wrappers: 1 passed, 0 failed'
	@echo "wrappers: 2 passed, 0 failed"
