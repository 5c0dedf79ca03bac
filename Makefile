# "make" alone builds every stage to GDS and the views; the included files come first and would set the goal
.DEFAULT_GOAL := all

include flow.mk
include backend.mk
include model/model.mk
include handoff.mk

SIGNOFF_CONFIG = signoff/charoite.toml
SIGNOFF_DIR = build/signoff

.PHONY: all bench ci ci-checks own-checks own-checks-bad signoff

all: views $(FLOW_DIR)/final.gds $(FLOW_DIR)/synth/charoite.v

# testbench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/bench

# every landing: the RTL checks, the flow through placement, equivalence, the early sign-off and the floorplan check
ci: model-test bench place equivalence early check-floorplan ci-checks

ci-checks: check-floorplan-bad xprop-sim xprop-sim-bad reset-margin reset-margin-bad check-revisions check-revisions-bad

# the project's own checks on the finished layout, and each on an input that must fail
own-checks: check-floorplan check-clock-tree check-slvt check-layers xprop-sim scan-shift-sim counter-wrap reset-margin reset-window \
  check-ports check-port-loads check-liberty check-lef-pins

own-checks-bad: check-floorplan-bad check-clock-tree-bad check-slvt-bad check-layers-bad xprop-sim-bad scan-shift-sim-bad \
  check-liberty-bad check-lef-pins-bad check-ports-bad speed-classes-bad reset-margin-bad check-port-loads-bad \
  reset-window-bad

SIGNOFF_FLAGS ?=

# whole sign-off from a clean checkout: every stage from this RTL to GDS and the views, the command, then the own
# checks
signoff: $(FLOW_DIR)/final.gds views $(FLOW_DIR)/synth/charoite.v
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) own-checks
