.PHONY: handoff-checks check-lef-pins check-lef-pins-bad

# checks of the views against the layout, each with an input that must fail
handoff-checks: check-lef-pins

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
