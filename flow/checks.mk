FLOORPLAN_PYTHON ?= python3
FLOORPLAN_CHECK = $(FLOORPLAN_PYTHON) flow/check_floorplan.py
PLACED_ODB ?= build/mamey_tex/4_place.odb
PLACED_DEF ?= build/mamey_tex/4_place.def
SYNTH_NETLIST ?= build/mamey_tex/synth.v
FLOW_SETTINGS ?= flow/config.mk $(wildcard flow/*.tcl)

.PHONY: check-floorplan check-floorplan-fault

$(PLACED_DEF): $(PLACED_ODB)
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $@.tcl
	openroad -no_init -exit $@.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK) --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST) --settings $(FLOW_SETTINGS)

# The reference floorplan must pass, and its deliberately wrong twin must fail naming the flipped macro and the misplaced pin.
FAULT_CASES = tests/cases/floorplan
FAULT_CHECKS = aspect,macros,channels,keepouts,pins

check-floorplan-fault:
	$(FLOORPLAN_CHECK) --def $(FAULT_CASES)/reference.def --only $(FAULT_CHECKS)
	@output=$$($(FLOORPLAN_CHECK) --def $(FAULT_CASES)/flipped_macro.def --only $(FAULT_CHECKS)); status=$$?; \
	echo "$$output"; \
	if [ $$status -ne 1 ]; then echo "check-floorplan-fault: exit $$status on the wrong floorplan, expected 1"; exit 1; fi; \
	for expected in "is N in column 2 of the north row, not FN" "smp_ready is on the west edge, not south"; do \
	  if ! echo "$$output" | grep "^FAIL" | grep -qF "$$expected"; then \
	    echo "check-floorplan-fault: no failure says: $$expected"; exit 1; \
	  fi; \
	done; \
	echo "check-floorplan-fault: the wrong floorplan fails as expected"
