.PHONY: handoff-checks check-liberty check-liberty-bad check-lef-pins check-lef-pins-bad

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
