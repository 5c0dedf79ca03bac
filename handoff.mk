BASE_REVISION ?= charoite-base
REVISION_NAME ?= $(BASE_REVISION)
# A clone that was signed off before its own row landed reads the landed list, which stays outside the checkout
REVISIONS_LIST ?= revisions.txt
REVISION := $(shell python3 scripts/revisions.py --list $(REVISIONS_LIST) name)
HANDOFF_DIR = build/handoff
REVISION_TREE = build/revisions/$(REVISION_NAME)
BASE_TREE = build/revisions/$(BASE_REVISION)
RCX_RULES = $(PLATFORM)/rcx_patterns.rules
MODES = func shift

SIGNOFF_JOBS ?= 8

.PHONY: handoff revision-build revision-signoff base-build base-signoff tags check-revisions check-revisions-bad
.PHONY: handoff-checks check-liberty check-liberty-bad check-lef-pins check-lef-pins-bad

# each mode's constraints as a revision's routed layout resolves them
define mode_constraints
	mkdir -p $(HANDOFF_DIR)/$(2) $(HANDOFF_DIR)/logs
	for mode in $(MODES); do \
	  DB=$(1)/build/flow/final.odb SPEF=$(1)/build/flow/views/charoite.spef SDC=$(1)/constraints/charoite.$$mode.sdc \
	    OUT=$(HANDOFF_DIR)/$(2)/charoite.$$mode.sdc $(LAYOUT) flow/mode_sdc.tcl > $(HANDOFF_DIR)/logs/$(2).$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/$(2).$$mode.log; exit 1; }; \
	done
endef

# A named revision is built from its listed commit by its own make, so it rebuilds as it was signed off. A worktree
# already at that commit is reused as it stands.
revision-build:
	python3 scripts/revisions.py worktree $(REVISION_NAME) $(REVISION_TREE)
	$(MAKE) -C $(REVISION_TREE) views build/flow/final.gds

revision-signoff: revision-build
	cd $(REVISION_TREE) && signoff run signoff/charoite.toml -j $(SIGNOFF_JOBS)

base-build:
	$(MAKE) revision-build REVISION_NAME=$(BASE_REVISION)

# release 2.0's die, rows, pins and macros, which release 2.1's sign-off keeps its ports, pins, pin order, outline
# and macros to
.PHONY: release-floorplan release-1.4.1-floorplan
release-floorplan:
	$(MAKE) revision-build REVISION_NAME=v2.0
	FLOORPLAN_DB=build/revisions/v2.0/build/flow/final.odb FLOORPLAN_OUT=signoff/release_2.0_floorplan.def \
	  FLOORPLAN_SOURCE="release 2.0's routed layout (v2.0, the layout of sign-off run 11)" \
	  $(LAYOUT) signoff/base_floorplan.tcl

# release 1.4.1's die, rows, pins and macros, whose pin layers and edge order the floorplan stage keeps
release-1.4.1-floorplan:
	$(MAKE) revision-build REVISION_NAME=v1.4.1
	FLOORPLAN_DB=build/revisions/v1.4.1/build/flow/final.odb FLOORPLAN_OUT=signoff/release_1.4.1_floorplan.def \
	  FLOORPLAN_SOURCE="release 1.4.1's routed layout (v1.4.1, the layout of sign-off run 10)" \
	  $(LAYOUT) signoff/base_floorplan.tcl

base-signoff:
	$(MAKE) revision-signoff REVISION_NAME=$(BASE_REVISION)

# annotated tags of the listed revisions
tags:
	python3 scripts/revisions.py tags

check-revisions:
	python3 scripts/revisions.py check

# The bad list names a hash that no repository holds and a parentless commit, which is written here first.
check-revisions-bad:
	mkdir -p $(CHECKS_DIR)
	git hash-object -t commit -w tests/cases/revisions_bad/outside.commit
	! python3 scripts/revisions.py --list tests/cases/revisions_bad/revisions.txt check > $(CHECKS_DIR)/revisions_bad.txt
	cat $(CHECKS_DIR)/revisions_bad.txt
	grep -q '^miss missing: commit 0*9 is not in this repository' $(CHECKS_DIR)/revisions_bad.txt
	grep -q '^miss outside: commit 8294ffd[0-9a-f]* is not in the history of HEAD' $(CHECKS_DIR)/revisions_bad.txt
	grep -q '^ok charoite-base' $(CHECKS_DIR)/revisions_bad.txt

# Both sets are written before make fails on a revision that was not signed off in its build.
handoff: views $(FLOW_DIR)/final.gds base-build
	test -n '$(REVISION)' || { echo "the checkout has no revision name"; exit 1; }
	rm -rf $(HANDOFF_DIR)/$(REVISION) $(HANDOFF_DIR)/$(BASE_REVISION)
	$(call mode_constraints,.,$(REVISION))
	$(call mode_constraints,$(BASE_TREE),$(BASE_REVISION))
	status=0; \
	python3 scripts/handoff_set.py --tree . --revision $(REVISION) --out $(HANDOFF_DIR)/$(REVISION) \
	  --rules $(RCX_RULES) --list $(REVISIONS_LIST) || status=1; \
	python3 scripts/handoff_set.py --tree $(BASE_TREE) --revision $(BASE_REVISION) --out $(HANDOFF_DIR)/$(BASE_REVISION) \
	  --rules $(RCX_RULES) || status=1; \
	exit $$status

# checks of the views against the layout, each with an input that must fail
handoff-checks: check-liberty check-lef-pins

$(CHECKS_DIR)/port_timing_%.txt: $(FLOW_DIR)/final.odb $(VIEWS_DIR)/charoite.spef $(VIEWS_DIR)/charoite.model.sdc \
  scripts/port_timing.tcl
	mkdir -p $(CHECKS_DIR)
	CORNER=$* DEF=$(FLOW_DIR)/final.def SPEF=$(VIEWS_DIR)/charoite.spef SDC=$(VIEWS_DIR)/charoite.model.sdc OUT=$@.part \
	  openroad -exit -no_init -threads 1 scripts/port_timing.tcl > $(CHECKS_DIR)/port_timing_$*.log 2>&1 \
	  || (tail -20 $(CHECKS_DIR)/port_timing_$*.log; exit 1)
	mv $@.part $@

check-liberty: $(foreach corner,$(CORNERS),$(CHECKS_DIR)/port_timing_$(corner).txt $(VIEWS_DIR)/charoite_$(corner).lib)
	status=0; for corner in $(CORNERS); do \
	  python3 scripts/check_liberty.py $(VIEWS_DIR)/charoite_$$corner.lib $(CHECKS_DIR)/port_timing_$$corner.txt \
	    --corner $$corner > $(CHECKS_DIR)/liberty_$$corner.txt || status=1; \
	  cat $(CHECKS_DIR)/liberty_$$corner.txt; \
	done; exit $$status

# the slow model given as the fast one must fail on its clock-to-output figures
check-liberty-bad: $(CHECKS_DIR)/port_timing_FF.txt $(VIEWS_DIR)/charoite_SS.lib
	! python3 scripts/check_liberty.py $(VIEWS_DIR)/charoite_SS.lib $(CHECKS_DIR)/port_timing_FF.txt --corner FF \
	  > $(CHECKS_DIR)/liberty_bad.txt
	tail -3 $(CHECKS_DIR)/liberty_bad.txt
	grep -q '^miss output m_jet_tdata\[[0-9]*\] late rise: model' $(CHECKS_DIR)/liberty_bad.txt

# setup slack and slew of each output port group at SS as the parent's load on it grows
.PHONY: output-loads
output-loads: $(FLOW_DIR)/final.odb $(VIEWS_DIR)/charoite.spef scripts/output_loads.tcl
	mkdir -p $(CHECKS_DIR)
	DEF=$(FLOW_DIR)/final.def SPEF=$(VIEWS_DIR)/charoite.spef SDC=$(FUNC_SDC) OUT=$(CHECKS_DIR)/output_loads.txt \
	  openroad -exit -no_init -threads 1 scripts/output_loads.tcl > $(CHECKS_DIR)/output_loads.log 2>&1 \
	  || (tail -20 $(CHECKS_DIR)/output_loads.log; exit 1)
	grep '^limit' $(CHECKS_DIR)/output_loads.txt

check-lef-pins: $(VIEWS_DIR)/charoite.spef $(FLOW_DIR)/final.odb
	python3 scripts/check_lef_pins.py $(VIEWS_DIR)/charoite.lef $(FLOW_DIR)/final.def

# a copy of the abstract with s_cand_tvalid moved 0.864 um north must fail on that pin
check-lef-pins-bad: $(VIEWS_DIR)/charoite.spef
	mkdir -p $(CHECKS_DIR)
	awk '/^  PIN s_cand_tvalid$$/ {pin = 1} pin && $$1 == "RECT" {$$3 += 0.864; $$5 += 0.864; pin = 0} {print}' \
	  $(VIEWS_DIR)/charoite.lef > $(CHECKS_DIR)/moved_pin.lef
	! python3 scripts/check_lef_pins.py $(CHECKS_DIR)/moved_pin.lef $(FLOW_DIR)/final.def > $(CHECKS_DIR)/lef_pins_bad.txt
	cat $(CHECKS_DIR)/lef_pins_bad.txt
	grep -q '^miss s_cand_tvalid differs in shape' $(CHECKS_DIR)/lef_pins_bad.txt
