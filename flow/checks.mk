FLOORPLAN_PYTHON ?= python3
FLOORPLAN_CHECK = $(FLOORPLAN_PYTHON) flow/check_floorplan.py
PLACED_ODB ?= build/mamey_tex/4_place.odb
PLACED_DEF ?= build/mamey_tex/4_place.def
SYNTH_NETLIST ?= build/mamey_tex/synth.v
FLOW_SETTINGS ?= flow/config.mk $(wildcard flow/*.tcl)
# release 1.0's outline and starting utilization; the derivative passes its own
FLOORPLAN_ARGS ?= --outline 169.884 130.680 --utilization 0.54

.PHONY: check-floorplan check-floorplan-fault check-floorplan-outline-fault

$(PLACED_DEF): $(PLACED_ODB)
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $@.tcl
	openroad -no_init -exit $@.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK) --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST) --settings $(FLOW_SETTINGS) $(FLOORPLAN_ARGS)

# The reference floorplan must pass, and its deliberately wrong twin must fail naming the flipped macro and the misplaced pin.
FAULT_CASES = tests/cases/floorplan
FAULT_CHECKS = aspect,macros,channels,keepouts,pins

check-floorplan-fault: check-floorplan-outline-fault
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

# The reference die is 195.000 x 150.000 um, an outline of neither level. It must pass at that
# outline and fail, naming the outline, at the derivative's.
REFERENCE_OUTLINE = 195.000 150.000
FAULT_OUTLINE = 158.652 122.040

check-floorplan-outline-fault:
	$(FLOORPLAN_CHECK) --def $(FAULT_CASES)/reference.def --only outline,$(FAULT_CHECKS) --outline $(REFERENCE_OUTLINE)
	@output=$$($(FLOORPLAN_CHECK) --def $(FAULT_CASES)/reference.def --only outline,$(FAULT_CHECKS) --outline $(FAULT_OUTLINE)); status=$$?; \
	echo "$$output"; \
	if [ $$status -ne 1 ]; then echo "check-floorplan-outline-fault: exit $$status on the wrong outline, expected 1"; exit 1; fi; \
	expected="is not the outline $(word 1,$(FAULT_OUTLINE)) x $(word 2,$(FAULT_OUTLINE)) um"; \
	if ! echo "$$output" | grep "^FAIL  outline" | grep -qF "$$expected"; then \
	  echo "check-floorplan-outline-fault: no outline failure says: $$expected"; exit 1; \
	fi; \
	if [ $$(echo "$$output" | grep -c "^FAIL") -ne 1 ]; then \
	  echo "check-floorplan-outline-fault: items other than the outline fail"; exit 1; \
	fi; \
	echo "check-floorplan-outline-fault: the wrong outline fails as expected"

# banned masters
# BANNED_NETLIST, BANNED_ODB or both are counted against BANNED_LIST. A database is read through
# OpenROAD's Python.
BANNED_LIST ?= $(KIT)/banned.txt
BANNED_NETLIST ?=
BANNED_ODB ?=
BANNED_COUNT = flow/banned_count.py --banned $(BANNED_LIST)

.PHONY: banned-count banned-count-fault

banned-count:
	@if [ -z "$(BANNED_NETLIST)$(BANNED_ODB)" ]; then echo "banned-count: give BANNED_NETLIST or BANNED_ODB"; exit 2; fi; \
	failed=""; \
	for netlist in $(BANNED_NETLIST); do \
	  $(FLOORPLAN_PYTHON) $(BANNED_COUNT) --netlist $$netlist || failed="$$failed $$netlist"; \
	done; \
	for database in $(BANNED_ODB); do \
	  $(ODB_PYTHON) $(BANNED_COUNT) --odb $$database || failed="$$failed $$database"; \
	done; \
	if [ -n "$$failed" ]; then echo "banned-count: failed on$$failed"; exit 1; fi

# On the hand-written cases the clean netlist must pass, the one with a single banned inverter
# must fail naming it, in the netlist and in a database written from it, and a netlist with a
# line the counter cannot read must stop it.
BANNED_CASES = tests/cases/banned
BANNED_FAULT_DIR ?= build/checks/banned_fault
BANNED_CASE_COUNT = flow/banned_count.py --banned $(BANNED_CASES)/banned.txt
BANNED_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

# case label, command, exit status, text of the last line
define expect_banned
	@output=$$($(2) 2>&1); status=$$?; \
	echo "$$output" | grep -E "^(  |banned:)"; \
	if [ $$status -ne $(3) ]; then echo "banned-count-fault: $(1) exits $$status, expected $(3)"; exit 1; fi; \
	if ! echo "$$output" | tail -1 | grep -qF "$(4)"; then echo "banned-count-fault: $(1) does not end with: $(4)"; exit 1; fi
endef

banned-count-fault:
	@mkdir -p $(BANNED_FAULT_DIR)
	$(call expect_banned,clean,$(FLOORPLAN_PYTHON) $(BANNED_CASE_COUNT) --netlist $(BANNED_CASES)/clean.v,0,banned: 0 instances)
	$(call expect_banned,one_banned,$(FLOORPLAN_PYTHON) $(BANNED_CASE_COUNT) --netlist $(BANNED_CASES)/one_banned.v,1,banned: 1 instance of 1 of 5)
	@$(FLOORPLAN_PYTHON) $(BANNED_CASE_COUNT) --netlist $(BANNED_CASES)/one_banned.v | grep -qE "^  INVx1_ASAP7_75t_R +1$$" \
	  || { echo "banned-count-fault: one_banned does not name INVx1_ASAP7_75t_R once"; exit 1; }
	$(call expect_banned,unreadable,$(FLOORPLAN_PYTHON) $(BANNED_CASE_COUNT) --netlist $(BANNED_CASES)/unreadable.v,2,line 34: cannot read always)
	@{ for lef in $(BANNED_LEFS); do echo "read_lef $$lef"; done; \
	  printf 'read_verilog %s\nlink_design top\nwrite_db %s\n' $(BANNED_CASES)/one_banned.v $(BANNED_FAULT_DIR)/one_banned.odb; } > $(BANNED_FAULT_DIR)/one_banned.tcl
	@openroad -no_init -exit $(BANNED_FAULT_DIR)/one_banned.tcl > $(BANNED_FAULT_DIR)/one_banned.log 2>&1 \
	  || { tail -20 $(BANNED_FAULT_DIR)/one_banned.log; exit 1; }
	$(call expect_banned,one_banned.odb,$(ODB_PYTHON) $(BANNED_CASE_COUNT) --odb $(BANNED_FAULT_DIR)/one_banned.odb,1,banned: 1 instance of 1 of 5)
	@echo "banned-count-fault: the banned cell is found and the unreadable netlist refused"
