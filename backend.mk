BACKEND_COMMON = flow/settings.tcl flow/load_corners.tcl flow/constraints.tcl flow/stage_report.tcl flow/repair.tcl \
  $(FUNC_SDC)
POST_CTS = $(BACKEND_COMMON) flow/post_cts.tcl
PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_DIR = $(FLOW_DIR)/views
CORNERS = SS TT FF

.PHONY: cts route finish gds views route-picture

# clock tree, routing and the repair round, each from the database of the one before
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.odb flow/cts.tcl $(BACKEND_COMMON) flow/post_cts.tcl
	$(call run_stage,cts)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/cts.odb flow/route.tcl $(POST_CTS)
	$(call run_stage,route)

# a repair round on the routed wires, only where the extracted timing still fails, then fill
$(FLOW_DIR)/route_repair.odb: $(FLOW_DIR)/route.odb flow/route_repair.tcl $(POST_CTS)
	$(call run_stage,route_repair)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/route_repair.odb flow/finish.tcl flow/settings.tcl
	$(call run_stage,finish)

.PHONY: route-repair
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
route-repair: $(FLOW_DIR)/route_repair.odb
finish: $(FLOW_DIR)/final.odb

# GDS from the kit's cell layouts; the memories have none and stay empty
CELL_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32,$(PLATFORM)/lef/$(macro).lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd layout_def=$(FLOW_DIR)/final.def -rd out=$@ -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(CELL_LEFS)" -rd gds="$(CELL_GDS)" -rd allow_empty='fake.*' > $(FLOW_DIR)/gds.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/gds.log; exit 1)

gds: $(FLOW_DIR)/final.gds

# hand-off views, the abstract and parasitics first, then one session for each corner's Liberty
$(VIEWS_DIR)/charoite.spef: $(FLOW_DIR)/final.odb flow/views.tcl $(BACKEND_COMMON)
	mkdir -p $(VIEWS_DIR)
	VIEW=abstract $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/abstract.log 2>&1 || (tail -20 $(VIEWS_DIR)/abstract.log; exit 1)

$(VIEWS_DIR)/charoite.model.sdc: $(FUNC_SDC)
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/charoite_%.lib: $(VIEWS_DIR)/charoite.spef $(VIEWS_DIR)/charoite.model.sdc flow/views.tcl $(VIEWS_HOOK)
	VIEW=$* VIEWS_HOOK=$(VIEWS_HOOK) $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/$*.log; exit 1)

$(VIEWS_DIR)/charoite.gds: $(FLOW_DIR)/final.gds
	cp $< $@

$(VIEWS_DIR)/charoite.v: $(FLOW_DIR)/final.odb
	cp $(FLOW_DIR)/final.v $@

views: $(foreach corner,$(CORNERS),$(VIEWS_DIR)/charoite_$(corner).lib) $(VIEWS_DIR)/charoite.gds $(VIEWS_DIR)/charoite.v

# picture of the routed block for the README
doc/layout.png: $(FLOW_DIR)/final.odb flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/route_picture.tcl > $(FLOW_DIR)/route_picture.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/route_picture.log; exit 1)

route-picture: doc/layout.png

# own checks, each with a bad input that must fail
TECH_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef
MEMORY_MODELS = rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv rtl/models/fakeram7_256x32.sv
CHECKS_DIR = $(FLOW_DIR)/checks

.PHONY: check-clock-tree check-slvt check-layers xprop-sim scan-shift-sim counter-wrap reset-margin
.PHONY: check-clock-tree-bad check-slvt-bad check-layers-bad xprop-sim-bad scan-shift-sim-bad reset-margin-bad

check-clock-tree: $(FLOW_DIR)/final.odb $(VIEWS_DIR)/charoite.spef scripts/check_clock_tree.tcl
	mkdir -p $(CHECKS_DIR)
	for corner in $(CORNERS); do \
	  (CORNER=$$corner DEF=$(FLOW_DIR)/final.def SPEF=$(VIEWS_DIR)/charoite.spef SDC=$(FUNC_SDC) \
	    openroad -exit -no_init scripts/check_clock_tree.tcl > $(CHECKS_DIR)/clock_tree_$$corner.log 2>&1; \
	    echo $$? > $(CHECKS_DIR)/clock_tree_$$corner.status) & \
	done; wait
	status=0; for corner in $(CORNERS); do \
	  grep -E '^(PASS|FAIL|clock) ' $(CHECKS_DIR)/clock_tree_$$corner.log || status=1; \
	  test "$$(cat $(CHECKS_DIR)/clock_tree_$$corner.status)" = 0 || status=1; \
	done; exit $$status

check-clock-tree-bad:
	mkdir -p $(CHECKS_DIR)
	SPEF=$(CHECKS_DIR)/skewed.spef $(LAYOUT) tests/cases/clock_tree_skewed/spef.tcl > $(CHECKS_DIR)/skewed_spef.log 2>&1
	! CORNER=SS DEF=tests/cases/clock_tree_skewed/skewed.def SPEF=$(CHECKS_DIR)/skewed.spef \
	  SDC=tests/cases/clock_tree_skewed/skewed.sdc openroad -exit -no_init scripts/check_clock_tree.tcl \
	  > $(CHECKS_DIR)/clock_tree_bad.log 2>&1
	grep '^FAIL clock clk corner SS' $(CHECKS_DIR)/clock_tree_bad.log

check-slvt: $(FLOW_DIR)/final.odb
	python3 scripts/check_slvt.py $(FLOW_DIR)/final.v

check-slvt-bad:
	! python3 scripts/check_slvt.py tests/cases/slvt_bad/charoite.v

check-layers: $(FLOW_DIR)/final.odb
	python3 scripts/check_layers.py $(FLOW_DIR)/final.def $(TECH_LEF)

check-layers-bad:
	! python3 scripts/check_layers.py tests/cases/layers_bad/final.def $(TECH_LEF)

# Every output port's net holds its driver and the port alone (Charoite-JPS interface, Ports). The bad input
# is release 2.0's final netlist, rebuilt by its name, where 98 output port bits still fed logic inside the block.
PORT_LOADS_BAD = build/revisions/v2.0/build/flow/final.v

.PHONY: check-port-loads check-port-loads-bad
check-port-loads: $(FLOW_DIR)/final.odb
	python3 scripts/check_port_loads.py $(FLOW_DIR)/final.v $(CELL_LEFS)

check-port-loads-bad:
	$(MAKE) revision-build REVISION_NAME=v2.0
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/check_port_loads.py $(PORT_LOADS_BAD) $(CELL_LEFS) > $(CHECKS_DIR)/port_loads_bad.txt
	tail -1 $(CHECKS_DIR)/port_loads_bad.txt
	grep -q '^miss s_cand_tready: driven by port_out[0-9]*/Y ([A-Za-z0-9_]*); other loads: .*/A (AND2' \
	  $(CHECKS_DIR)/port_loads_bad.txt

xprop-sim: $(RTL_LIST) tb/xprop_tb.sv
	python3 scripts/xprop_sim.py --simulator "$(SIMULATOR)" --work $(CHECKS_DIR)/xprop $(MODEL_SOURCES) $(shell cat $(RTL_LIST))

xprop-sim-bad:
	! python3 scripts/xprop_sim.py --simulator "$(SIMULATOR)" --work $(CHECKS_DIR)/xprop_bad tests/cases/xprop_bad/charoite.sv

# The counters' wrap at 2^32 is out of reach of traffic, so a top around the bench loads them through the RTL's
# hierarchy, which sign-off's bench may not do, and the calibration run then drives them past zero.
BENCH_SOURCES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['bench']['files']))")

# the calibration run's own plusargs and the bench's clk period, as sign-off runs it
CALIBRATION_ARGS = $(shell python3 -c "import json; d = json.load(open('design.json')); \
  print(next(p for p in d['bench']['plusargs'] if p.split()[0] == '+test=calibration'), \
  '+period_ns=%s' % next(c['period_ns'] for c in d['clocks'] if c['port'] == 'clk'))")

counter-wrap: $(RTL_LIST) tb/counter_wrap_tb.sv
	mkdir -p $(CHECKS_DIR)
	$(SIMULATOR) -I tb $(MODEL_SOURCES) $(shell cat $(RTL_LIST)) $(BENCH_SOURCES) tb/counter_wrap_tb.sv \
	  --top counter_wrap_tb $(CALIBRATION_ARGS) > $(CHECKS_DIR)/counter_wrap.log 2>&1 || (tail -20 $(CHECKS_DIR)/counter_wrap.log; exit 1)
	grep '^counter wrap: EVENTS' $(CHECKS_DIR)/counter_wrap.log
	grep -qx 'BENCH PASS' $(CHECKS_DIR)/counter_wrap.log

# A short rst_n can let the core perform the access that it cut once more after its own reset. The bench sweeps the
# pulse's width and place at the clocks' target periods and times that access's acknowledgement against the first
# sample of the bridge's acknowledge synchronizer.
CLOCK_TARGET = python3 -c "import json, sys; \
  print(next(c['target_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == sys.argv[1]))"
RESET_MARGIN_CLK_NS = $(shell $(CLOCK_TARGET) clk)
RESET_MARGIN_HCLK_NS = $(shell $(CLOCK_TARGET) hclk)
RESET_MARGIN_SOURCES = $(MODEL_SOURCES) $(shell cat $(RTL_LIST)) tb/reset_margin_tb.sv

reset-margin: $(RTL_LIST) tb/reset_margin_tb.sv
	mkdir -p $(CHECKS_DIR)
	$(SIMULATOR) $(RESET_MARGIN_SOURCES) --top reset_margin_tb +period_ns=$(RESET_MARGIN_CLK_NS) \
	  +hclk_ns=$(RESET_MARGIN_HCLK_NS) > $(CHECKS_DIR)/reset_margin.log 2>&1 || (tail -20 $(CHECKS_DIR)/reset_margin.log; exit 1)
	grep '^reset margin: [0-9]* cases, [0-9]* performed' $(CHECKS_DIR)/reset_margin.log
	grep -qx 'PASS reset margin' $(CHECKS_DIR)/reset_margin.log

# The core samples the request before the bridge drops it only when hclk is longer than two clk periods, and the
# margin then stays positive, so no fabric period lets the acknowledgement through. At 2.0 ns no pulse gets the access
# performed, the sweep proves nothing and must fail. A bridge whose acknowledge synchronizer ignores the core reset
# must fail on the acknowledgement.
reset-margin-bad: $(RTL_LIST) tb/reset_margin_tb.sv
	mkdir -p $(CHECKS_DIR)
	! $(SIMULATOR) $(RESET_MARGIN_SOURCES) --top reset_margin_tb +period_ns=$(RESET_MARGIN_CLK_NS) +hclk_ns=2.0 \
	  > $(CHECKS_DIR)/reset_margin_short_hclk.log 2>&1
	grep '^FAIL reset margin: no case performed the access after its reset' $(CHECKS_DIR)/reset_margin_short_hclk.log
	! $(SIMULATOR) $(RESET_MARGIN_SOURCES) --top reset_margin_tb +period_ns=$(RESET_MARGIN_CLK_NS) \
	  +hclk_ns=$(RESET_MARGIN_HCLK_NS) +fault=acknowledge_sync_free > $(CHECKS_DIR)/reset_margin_free_sync.log 2>&1
	grep '^reset margin: [0-9]* cases, [0-9]* performed' $(CHECKS_DIR)/reset_margin_free_sync.log
	grep '^FAIL reset margin: the bridge sees the acknowledgement' $(CHECKS_DIR)/reset_margin_free_sync.log

# The bridge's hresetn window (Charoite-JPS interface, AHB-Lite slave) at each corner, timed through the reset
# synchronizers' asynchronous set, and the registers that each reset reaches that way. The held request registers
# must be out of reach of both, so that the request register alone decides at the request edge, and the registers
# of the data phase's last edge out of reach of rst_n.
RESET_WINDOW_PS = 500

.PHONY: reset-window reset-window-bad
reset-window: $(FLOW_DIR)/final.odb $(VIEWS_DIR)/charoite.spef scripts/reset_window.tcl
	mkdir -p $(CHECKS_DIR)
	for corner in $(CORNERS); do \
	  (CORNER=$$corner WINDOW=$(RESET_WINDOW_PS) WORK=$(CHECKS_DIR) DEF=$(FLOW_DIR)/final.def SPEF=$(VIEWS_DIR)/charoite.spef \
	    SDC=$(FUNC_SDC) openroad -exit -no_init -threads 4 scripts/reset_window.tcl > $(CHECKS_DIR)/reset_window_$$corner.log 2>&1; \
	    echo $$? > $(CHECKS_DIR)/reset_window_$$corner.status) & \
	done; wait
	status=0; for corner in $(CORNERS); do \
	  grep -E '^(PASS|FAIL|reset window|window|data|endpoints) ' $(CHECKS_DIR)/reset_window_$$corner.log || status=1; \
	  test "$$(cat $(CHECKS_DIR)/reset_window_$$corner.status)" = 0 || status=1; \
	done; exit $$status

# release 2.1, rebuilt by its name, whose held registers loaded on a start that the core-reset flag entered, and
# whose hrdata and ready_q took the flag at the data phase's last edge
RESET_WINDOW_BAD = build/revisions/v2.1

reset-window-bad:
	$(MAKE) revision-build REVISION_NAME=v2.1
	mkdir -p $(CHECKS_DIR)
	! CORNER=SS WINDOW=$(RESET_WINDOW_PS) WORK=$(CHECKS_DIR) DEF=$(RESET_WINDOW_BAD)/build/flow/final.def \
	  SPEF=$(RESET_WINDOW_BAD)/build/flow/views/charoite.spef SDC=$(RESET_WINDOW_BAD)/constraints/charoite.func.sdc \
	  openroad -exit -no_init -threads 4 scripts/reset_window.tcl > $(CHECKS_DIR)/reset_window_bad.log 2>&1
	grep -E '^(endpoints|reset window) ' $(CHECKS_DIR)/reset_window_bad.log
	grep -c '^FAIL reset window SS: held register u_bridge\.request_.* is an endpoint of rst_n' $(CHECKS_DIR)/reset_window_bad.log
	grep -q '^FAIL reset window SS: held register u_bridge\.request_write.* is an endpoint of rst_n through u_bridge\.u_core_reset_seen' \
	  $(CHECKS_DIR)/reset_window_bad.log
	grep -q '^FAIL reset window SS: last-edge register u_bridge\.hrdata\[0\].* is an endpoint of rst_n' $(CHECKS_DIR)/reset_window_bad.log

scan-shift-sim: $(FLOW_DIR)/final.odb tb/scan_shift_tb.sv
	python3 scripts/scan_shift_sim.py --simulator "$(SIMULATOR)" --netlist $(FLOW_DIR)/final.v \
	  --chains $(FLOW_DIR)/scan_chains.txt --work $(CHECKS_DIR)/scan $(MEMORY_MODELS)

scan-shift-sim-bad:
	! python3 scripts/scan_shift_sim.py --simulator "$(SIMULATOR)" --netlist tests/cases/scan_cut/charoite.v \
	  --chains tests/cases/scan_cut/scan_chains.txt --work $(CHECKS_DIR)/scan_cut

# power of a sign-off run by unit, memory, clock tree and clock gate, beside release 1.3's (empty POWER_BEFORE: alone)
POWER_SIGNOFF ?= $(SIGNOFF_DIR)/charoite
POWER_BEFORE ?= build/revisions/v1.3/build/signoff/charoite
POWER_OUT ?= $(CHECKS_DIR)/power_breakdown.rst

.PHONY: power-breakdown power-breakdown-bad
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF) $(if $(POWER_BEFORE),--before $(POWER_BEFORE)) --out $(POWER_OUT)

power-breakdown-bad:
	mkdir -p $(CHECKS_DIR)
	sh tests/cases/power_breakdown_bad/write_case.sh $(POWER_SIGNOFF) $(CHECKS_DIR)/power_breakdown_bad
	! python3 scripts/power_breakdown.py $(CHECKS_DIR)/power_breakdown_bad --out $(CHECKS_DIR)/power_breakdown_bad.rst \
	  > $(CHECKS_DIR)/power_breakdown_bad.log
	cat $(CHECKS_DIR)/power_breakdown_bad.log
	grep -q '^FAIL power breakdown: .*instances.tsv:200001: unparsed line' $(CHECKS_DIR)/power_breakdown_bad.log

# where the static IR drop of a sign-off run peaks and which cells draw the current there, beside an earlier run's
IR_SIGNOFF ?= $(SIGNOFF_DIR)/charoite
IR_BEFORE ?=

.PHONY: ir-hotspots ir-hotspots-bad
ir-hotspots:
	python3 scripts/ir_hotspots.py $(IR_SIGNOFF) $(if $(IR_BEFORE),--before $(IR_BEFORE))

ir-hotspots-bad:
	mkdir -p $(CHECKS_DIR)
	sh tests/cases/ir_hotspots_bad/write_case.sh $(IR_SIGNOFF) $(CHECKS_DIR)/ir_hotspots_bad
	! python3 scripts/ir_hotspots.py $(CHECKS_DIR)/ir_hotspots_bad > $(CHECKS_DIR)/ir_hotspots_bad.log
	cat $(CHECKS_DIR)/ir_hotspots_bad.log
	grep -q '^FAIL ir hotspots: .*VDD.voltage.csv:100001: unparsed line' $(CHECKS_DIR)/ir_hotspots_bad.log

# the workload's power with its events at another spacing than the speed grade's, from sign-off's power check alone
# on the finished layout, with a copy of the configuration that names the spacing
POWER_SPACING ?= 1080
POWER_SPACING_DIR = build/power_spacing_$(POWER_SPACING)
WORKLOAD_RUN = python3 -c "import json; \
  print(next(','.join(a.lstrip('+') for a in p.split()) for p in json.load(open('design.json'))['bench']['plusargs'] \
  if p.split()[0] == '+test=workload'))"

.PHONY: power-spacing
power-spacing: $(FLOW_DIR)/final.gds
	mkdir -p $(POWER_SPACING_DIR)
	cp $(SIGNOFF_CONFIG) $(POWER_SPACING_DIR)/charoite.toml
	printf '\n[power]\nworkload = "%s +spacing_cycles=%s"\n' "$$($(WORKLOAD_RUN))" $(POWER_SPACING) \
	  >> $(POWER_SPACING_DIR)/charoite.toml
	signoff run $(POWER_SPACING_DIR)/charoite.toml --only power --out $(POWER_SPACING_DIR)/signoff \
	  > $(POWER_SPACING_DIR)/signoff.log 2>&1 || (tail -20 $(POWER_SPACING_DIR)/signoff.log; exit 1)
	grep -E 'power|PARTIAL|FAIL' $(POWER_SPACING_DIR)/signoff.log | tail -5

# Every output port must stay as release 2.0 has it at each rising edge of clk and hclk, in every run of the bench.
# The bad input enables the matrix banks' read clock gate one cycle late, so the first read of every burst leaves a
# bank's read data stale and the jets differ in every run.
PORTS_DIR = build/ports
PORTS_REFERENCE = v2.0

.PHONY: check-ports check-ports-bad
check-ports:
	python3 scripts/check_ports.py --work $(PORTS_DIR) --reference $(PORTS_REFERENCE) --name current

check-ports-bad:
	mkdir -p $(PORTS_DIR)
	! python3 scripts/check_ports.py --work $(PORTS_DIR) --reference $(PORTS_REFERENCE) --name bad \
	  --patch tests/cases/ports_bad/enable_cut_short.patch > $(PORTS_DIR)/bad.log
	tail -1 $(PORTS_DIR)/bad.log
	grep -m1 -E '^FAIL test=[a-z_]+: at [0-9.]+ ns \(clk edge [0-9]+\) m_jet_tdata is ' $(PORTS_DIR)/bad.log

# setup at SS and hold at FF of a routed layout at the SDC's period, with the parasitics of a sign-off run, sorted by
# path class with each class's worst path; SPEED_BELOW widens the sort to endpoints that pass by less
SPEED_DEF ?= $(FLOW_DIR)/final.def
SPEED_PARASITICS ?= $(SIGNOFF_DIR)/charoite/parasitics
SPEED_OUT ?= $(CHECKS_DIR)/speed
SPEED_BELOW ?= 0

.PHONY: speed-classes speed-classes-bad
speed-classes:
	mkdir -p $(SPEED_OUT)
	for run in setup:SS hold:FF; do \
	  check=$${run%:*}; corner=$${run#*:}; \
	  (SLACK_BELOW=$(SPEED_BELOW) DEF=$(SPEED_DEF) SPEF=$(SPEED_PARASITICS)/$$corner.spef SDC=$(FUNC_SDC) CORNER=$$corner \
	    CHECK=$$check OUT=$(SPEED_OUT)/$${check}_$$corner.tsv openroad -exit -no_init -threads 4 scripts/speed_classes.tcl \
	    > $(SPEED_OUT)/$${check}_$$corner.log 2>&1; echo $$? > $(SPEED_OUT)/$${check}_$$corner.status) & \
	done; wait
	status=0; for run in setup_SS hold_FF; do \
	  grep -E '^(speed|class|memory|FAIL) ' $(SPEED_OUT)/$$run.log || status=1; \
	  test "$$(cat $(SPEED_OUT)/$$run.status)" = 0 || status=1; \
	done; exit $$status

# parasitics that cannot be read must stop the sort
speed-classes-bad:
	mkdir -p $(CHECKS_DIR)
	! DEF=$(SPEED_DEF) SPEF=$(CHECKS_DIR)/missing.spef SDC=$(FUNC_SDC) CORNER=SS CHECK=setup OUT=$(CHECKS_DIR)/speed_bad.tsv \
	  openroad -exit -no_init -threads 1 scripts/speed_classes.tcl > $(CHECKS_DIR)/speed_bad.log 2>&1
	grep '^FAIL speed classes: .*missing.spef cannot be read' $(CHECKS_DIR)/speed_bad.log
