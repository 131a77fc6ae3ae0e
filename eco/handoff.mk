export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
ECO_BUILD ?= build/mamey_tex_eco
FROZEN_ODB ?= build/mamey_tex/final.odb
KIT ?= $(ECO_BUILD)/kit
RCX_RULES ?= $(KIT)/rcx_patterns.rules
HANDOFF ?= $(ECO_BUILD)/handoff
HANDOFF_KEYS ?= $(ECO_BUILD)/keys
ODB_PYTHON ?= openroad -python -no_init -exit
HANDOFF_OPENROAD ?= openroad -no_init -exit

.PHONY: changed-share changed-share-fault handoff FORCE

# changed share of the ECO
changed-share:
	$(ODB_PYTHON) eco/changed_share.py --frozen $(FROZEN_ODB) --eco $(ECO_BUILD)/final.odb \
	  --banned $(KIT)/banned.txt --report $(ECO_BUILD)/changed_share.txt

# The frozen database with its banned cells swapped in place must pass. With 7% of its cells
# moved one site it must fail on the share, and the frozen database itself on its banned cells.
SHARE_FAULT_DIR ?= build/checks/changed_share_fault
SHARE_CASES ?= tests/cases/changed_share
comma := ,

# case name, ECO database, exit status, last report line
define expect_share
	@rm -f $(SHARE_FAULT_DIR)/$(1).txt
	@$(ODB_PYTHON) eco/changed_share.py --frozen $(FROZEN_ODB) --eco $(2) --banned $(KIT)/banned.txt \
	  --report $(SHARE_FAULT_DIR)/$(1).txt > $(SHARE_FAULT_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E "^(changed share|banned left|macros +[0-9]+ of|changed-share)" $(SHARE_FAULT_DIR)/$(1).log; \
	if [ $$status -ne $(3) ]; then echo "changed-share-fault: $(1) exits $$status, expected $(3)"; exit 1; fi; \
	if ! tail -1 $(SHARE_FAULT_DIR)/$(1).txt | grep -qE '^changed-share: $(4)$$'; then \
	  echo "changed-share-fault: $(1) does not end with: $(4)"; exit 1; \
	fi
endef

changed-share-fault:
	@mkdir -p $(SHARE_FAULT_DIR)
	$(ODB_PYTHON) $(SHARE_CASES)/doctor.py --frozen $(FROZEN_ODB) --banned $(KIT)/banned.txt \
	  --out $(SHARE_FAULT_DIR)/swapped.odb > $(SHARE_FAULT_DIR)/doctor.log 2>&1 || { tail -5 $(SHARE_FAULT_DIR)/doctor.log; exit 1; }
	$(ODB_PYTHON) $(SHARE_CASES)/doctor.py --frozen $(FROZEN_ODB) --banned $(KIT)/banned.txt --moved 7 \
	  --out $(SHARE_FAULT_DIR)/moved.odb >> $(SHARE_FAULT_DIR)/doctor.log 2>&1 || { tail -5 $(SHARE_FAULT_DIR)/doctor.log; exit 1; }
	@grep "^doctor" $(SHARE_FAULT_DIR)/doctor.log
	$(call expect_share,swapped,$(SHARE_FAULT_DIR)/swapped.odb,0,PASS)
	$(call expect_share,moved,$(SHARE_FAULT_DIR)/moved.odb,1,FAIL: the changed share is 7\.00%$(comma) over 6%)
	$(call expect_share,frozen,$(FROZEN_ODB),1,FAIL: [0-9]+ banned instances remain)
	@echo "changed-share-fault: the swapped copy passes, the moved copy and the frozen database fail as expected"

# hand-off set
# GDS, netlist, abstract, SPEF, Liberty at SS and FF, and the SDC of both modes, each view
# written by flow/views.tcl in a session of its own.
HANDOFF_INPUTS = $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef $(ECO_BUILD)/final.gds $(RCX_RULES) \
  flow/views.tcl flow/libraries.tcl constraints/func.sdc constraints/shift.sdc
VIEWS_RUN = BUILD_DIR=$(ECO_BUILD) $(HANDOFF_OPENROAD) flow/views.tcl

handoff: $(HANDOFF)/SHA256SUMS

$(HANDOFF_KEYS)/handoff.key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_INPUTS) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# views.tcl reads final.spef as it stands, so the SPEF is first compared with a fresh extraction
# of final.odb with the updated rules. A SPEF from the platform's rules would otherwise pass into
# the models unnoticed.
$(HANDOFF)/SHA256SUMS: $(HANDOFF_KEYS)/handoff.key
	@mkdir -p $(HANDOFF)/logs
	rm -f $(HANDOFF)/mamey_tex* $(HANDOFF)/logs/* $(ECO_BUILD)/views/mamey_tex*
	printf 'set_thread_count %s\nread_db %s\ndefine_process_corner -ext_model_index 0 X\nextract_parasitics -ext_model_file %s\nwrite_spef %s\n' \
	  $(NUM_CORES) $(ECO_BUILD)/final.odb $(RCX_RULES) $(HANDOFF)/logs/extracted.spef > $(HANDOFF)/logs/extract.tcl
	$(HANDOFF_OPENROAD) $(HANDOFF)/logs/extract.tcl > $(HANDOFF)/logs/extract.log 2>&1 || { tail -20 $(HANDOFF)/logs/extract.log; exit 1; }
	@fresh=$$(grep -v '^\*DATE' $(HANDOFF)/logs/extracted.spef | sha256sum); \
	given=$$(grep -v '^\*DATE' $(ECO_BUILD)/final.spef | sha256sum); \
	if [ "$$fresh" != "$$given" ]; then \
	  echo "handoff: $(ECO_BUILD)/final.spef is not the extraction of final.odb with $(RCX_RULES)"; exit 1; \
	fi
	rm $(HANDOFF)/logs/extracted.spef

	for view in slow fast; do \
	  VIEW=$$view SDC=constraints/func.sdc $(VIEWS_RUN) > $(HANDOFF)/logs/views_$$view.log 2>&1 || { tail -30 $(HANDOFF)/logs/views_$$view.log; exit 1; }; \
	done
	@if grep -l "^set_driving_cell" $(ECO_BUILD)/views_model_slow.sdc $(ECO_BUILD)/views_model_fast.sdc; then \
	  echo "handoff: the models were written from an SDC with set_driving_cell"; exit 1; \
	fi

	VIEW=abstract SDC=constraints/shift.sdc $(VIEWS_RUN) > $(HANDOFF)/logs/views_abstract_shift.log 2>&1 || { tail -30 $(HANDOFF)/logs/views_abstract_shift.log; exit 1; }
	cp $(ECO_BUILD)/views/mamey_tex.sdc $(HANDOFF)/mamey_tex_shift.sdc
	VIEW=abstract SDC=constraints/func.sdc $(VIEWS_RUN) > $(HANDOFF)/logs/views_abstract_func.log 2>&1 || { tail -30 $(HANDOFF)/logs/views_abstract_func.log; exit 1; }
	cp $(ECO_BUILD)/views/mamey_tex.sdc $(HANDOFF)/mamey_tex_func.sdc

	cp $(ECO_BUILD)/views/mamey_tex.lef $(ECO_BUILD)/views/mamey_tex.v $(ECO_BUILD)/views/mamey_tex_SS.lib $(ECO_BUILD)/views/mamey_tex_FF.lib $(HANDOFF)/
	cp $(ECO_BUILD)/final.gds $(HANDOFF)/mamey_tex.gds
	cp $(ECO_BUILD)/final.spef $(HANDOFF)/mamey_tex.spef
	cd $(HANDOFF) && sha256sum mamey_tex* > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@grep -h "^views" $(HANDOFF)/logs/views_slow.log $(HANDOFF)/logs/views_fast.log
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF)"

FORCE:
