ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build/mamey_tex
KEYS := $(BUILD)/keys
LOGS := $(BUILD)/logs

export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES := 8
export BUILD_DIR := $(BUILD)
export SDC ?= $(ROOT)/constraints/func.sdc

RTL := $(sort $(wildcard $(ROOT)/rtl/*.sv))
SETUP := $(ROOT)/flow/setup.tcl $(ROOT)/flow/libraries.tcl $(ROOT)/flow/dont_use.txt

# synthesis by ORFS
# DONT_USE_CELLS goes on make's command line because the platform overwrites it. DFFHQx4 has
# no scan twin, so flops map to DFFHQN, which the scan stage swaps for SDFH.
ORFS_WORK := $(BUILD)/orfs
ORFS_NETLIST := $(ORFS_WORK)/results/asap7/mamey_tex/base/1_2_yosys.v
ORFS_ARGS := -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) \
  FLOW_VARIANT=base \
  SDC_FILE=$(SDC) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

OPENROAD := $(ROOT)/flow/openroad.sh

# memory lock
# A detailed route takes 17 to 24 GB and the router check after fillers about 35 GB, so two
# levels built side by side on one machine share a lock: routes take it shared, the router
# check and the ECO's whole-die route take it alone.
MEMORY_LOCK ?= /tmp/mamey_tex_memory.lock
ROUTE_LOCK = flock -s $(MEMORY_LOCK)
CHECK_LOCK = flock -x $(MEMORY_LOCK)

# content keys
# a stage runs again only when the content of one of its inputs has changed. each key is
# rewritten only when its hash differs, so file dates alone never start a stage.
define write_key
	@mkdir -p $(@D)
	@{ cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(1)); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan pdn scan place cts ci-flow clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
scan: $(BUILD)/3_scan.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb

# the netlist does not depend on the SDC (config.mk fixes ABC's period), so the SDC is left
# out of its key and read first by the floorplan.
$(KEYS)/synth.key: FORCE
	$(call write_key,$(RTL) $(ROOT)/flow/config.mk,$(filter-out SDC_FILE=%,$(ORFS_ARGS)))

$(BUILD)/synth.v: $(KEYS)/synth.key
	@mkdir -p $(LOGS)
	$(MAKE) $(ORFS_ARGS) clean_synth > $(LOGS)/synth.log 2>&1
	$(MAKE) $(ORFS_ARGS) $(ORFS_NETLIST) >> $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }
	cp $(ORFS_NETLIST) $@
	grep -E "Chip area for top module|cells$$" $(ORFS_WORK)/reports/asap7/mamey_tex/base/synth_stat.txt | tail -2

# openroad stages
# each stage reads the database before it and writes its own, with its log beside it.
define stage
$(KEYS)/$(1).key: $(2) FORCE
	$$(call write_key,$(2) $(SETUP) $(ROOT)/flow/$(3).tcl $(SDC),)

$(BUILD)/$(1).odb: $(KEYS)/$(1).key
	@mkdir -p $(LOGS)
	cd $(ROOT) && $(OPENROAD) flow/$(3).tcl > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	@grep -E "^(floorplan|scan|global placement|repair_design|threshold flavours|detailed placement|placement|clock tree)" $(LOGS)/$(1).log || true
endef

$(eval $(call stage,1_floorplan,$(BUILD)/synth.v,floorplan))
$(eval $(call stage,2_pdn,$(BUILD)/1_floorplan.odb,pdn))
$(eval $(call stage,3_scan,$(BUILD)/2_pdn.odb,scan))
$(eval $(call stage,4_place,$(BUILD)/3_scan.odb,place))
$(eval $(call stage,5_cts,$(BUILD)/4_place.odb,cts))

# continuous integration
# synthesis through placement, then the checks that must stop a landing: an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro and an unconnected supply.
ci-flow: $(BUILD)/4_place.odb
	cd $(ROOT) && $(OPENROAD) flow/check.tcl > $(LOGS)/check.log 2>&1 || { cat $(LOGS)/check.log | tail -40; echo "ci-flow: FAILED"; exit 1; }
	@grep "^check" $(LOGS)/check.log
	@echo "ci-flow: passed"

clean:
	rm -rf $(BUILD)

FORCE:

# later stages and the floorplan check
include $(ROOT)/flow/route.mk
include $(ROOT)/flow/checks.mk
include $(ROOT)/tests/checks.mk

# kit-update ECO
# eco/kit_update.py writes the banned list, the dont-use list and the scaled RC files into the
# ECO's build folder. The ECO stages start from the frozen final database.
ECO_BUILD := $(ROOT)/build/mamey_tex_eco
KIT := $(ECO_BUILD)/kit
KIT_DIR := $(KIT)
KIT_FILES := $(KIT)/banned.txt $(KIT)/dont_use.txt $(KIT)/rcx_patterns.rules $(KIT)/setRC.tcl

$(KEYS)/kit.key: FORCE
	$(call write_key,$(ROOT)/eco/kit_update.py $(ROOT)/flow/dont_use.txt,$(FLOW_HOME)/platforms/asap7)

$(KIT)/banned.txt: $(KEYS)/kit.key
	@mkdir -p $(ECO_BUILD)/logs
	cd $(ROOT) && python3 eco/kit_update.py --platform $(FLOW_HOME)/platforms/asap7 --out $(KIT) > $(ECO_BUILD)/logs/kit_update.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/kit_update.log; exit 1; }
	@grep -E "^kit update: [0-9]+ banned" $(ECO_BUILD)/logs/kit_update.log

$(filter-out $(KIT)/banned.txt,$(KIT_FILES)): $(KIT)/banned.txt ;

include $(ROOT)/eco/kit_update.mk
include $(ROOT)/eco/eco.mk
include $(ROOT)/eco/handoff.mk
include $(ROOT)/flow/compact.mk

$(ECO_KEYS)/before.key: $(BUILD)/final.odb $(KIT_FILES)

# the landing test
# The function checks need only the sources. The flow runs through placement, and the early
# sign-off run and the floorplan check judge the placed database.
SIGNOFF_CONFIG := signoff/mamey_tex.toml
SIGNOFF_OUT := build/signoff

.PHONY: ci model-check function-check early-check

ci: model-check function-check ci-flow early-check check-floorplan check-floorplan-fault scan-shift scan-shift-fault xcheck xcheck-fault xcheck-netlist xcheck-netlist-fault powerup powerup-fault kit-update-fault banned-count-fault
	@echo "ci: 17 passed, 0 failed"

model-check:
	cd $(ROOT) && python3 model/mamey_tex_model.py --check

function-check:
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function -j 8

early-check: $(BUILD)/4_place.odb
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.odb --out $(SIGNOFF_OUT)/ci-early -j 8

# full sign-off
# Both levels: every frozen stage to GDS and the views, then the kit-update ECO and its hand-off
# set, each with the sign-off command in both modes and the project's own checks on its final
# database. Each step runs even when one before it fails, and the target fails if any did.
FINAL_CHECKS := build/checks/final
# A full sign-off writes its figures to runs/signoff.csv; SIGNOFF_RECORD= leaves it as it is.
SIGNOFF_RECORD ?= --record
ECO_CHECKS := build/checks/eco

.PHONY: signoff signoff-frozen signoff-eco

signoff:
	@failed=""; \
	$(MAKE) -C $(ROOT) signoff-frozen || failed="$$failed mamey_tex"; \
	$(MAKE) -C $(ROOT) signoff-eco || failed="$$failed mamey_tex_eco"; \
	if [ -n "$$failed" ]; then echo "signoff: failed at$$failed"; exit 1; fi; \
	echo "signoff: both levels passed"

signoff-frozen: $(BUILD)/final.gds $(VIEWS)/mamey_tex.lef
	@failed=""; \
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/mamey_tex -j 8 || failed="$$failed signoff"; \
	$(MAKE) -C $(ROOT) scan-shift CHECKS_DIR=$(FINAL_CHECKS) SCAN_ODB=$(BUILD)/final.odb || failed="$$failed scan-shift"; \
	$(MAKE) -C $(ROOT) xcheck CHECKS_DIR=$(FINAL_CHECKS) || failed="$$failed xcheck"; \
	$(MAKE) -C $(ROOT) xcheck-netlist CHECKS_DIR=$(FINAL_CHECKS) XCHECK_NETLIST=$(BUILD)/final.v || failed="$$failed xcheck-netlist"; \
	$(MAKE) -C $(ROOT) clock-report CHECKS_DIR=$(FINAL_CHECKS) CLOCK_ODB=$(BUILD)/final.odb CLOCK_SPEF=$(BUILD)/final.spef || failed="$$failed clock-report"; \
	$(MAKE) -C $(ROOT) vt-report CHECKS_DIR=$(FINAL_CHECKS) VT_ODB=$(BUILD)/final.odb || failed="$$failed vt-report"; \
	$(MAKE) -C $(ROOT) check-floorplan PLACED_ODB=$(BUILD)/final.odb PLACED_DEF=$(BUILD)/final.def || failed="$$failed check-floorplan"; \
	if [ -n "$$failed" ]; then echo "signoff-frozen: failed:$$failed"; exit 1; fi; \
	echo "signoff-frozen: every step passed"

signoff-eco: $(ECO_BUILD)/final.gds handoff
	@failed=""; \
	cd $(ROOT) && signoff run signoff/mamey_tex_eco.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/mamey_tex_eco -j 8 || failed="$$failed signoff"; \
	$(MAKE) -C $(ROOT) changed-share || failed="$$failed changed-share"; \
	$(MAKE) -C $(ROOT) scan-shift CHECKS_DIR=$(ECO_CHECKS) SCAN_ODB=$(ECO_BUILD)/final.odb || failed="$$failed scan-shift"; \
	$(MAKE) -C $(ROOT) xcheck CHECKS_DIR=$(ECO_CHECKS) || failed="$$failed xcheck"; \
	$(MAKE) -C $(ROOT) xcheck-netlist CHECKS_DIR=$(ECO_CHECKS) XCHECK_NETLIST=$(ECO_BUILD)/final.v || failed="$$failed xcheck-netlist"; \
	$(MAKE) -C $(ROOT) clock-report CHECKS_DIR=$(ECO_CHECKS) CLOCK_ODB=$(ECO_BUILD)/final.odb CLOCK_SPEF=$(ECO_BUILD)/final.spef || failed="$$failed clock-report"; \
	$(MAKE) -C $(ROOT) vt-report CHECKS_DIR=$(ECO_CHECKS) VT_ODB=$(ECO_BUILD)/final.odb || failed="$$failed vt-report"; \
	$(MAKE) -C $(ROOT) check-floorplan PLACED_ODB=$(ECO_BUILD)/final.odb PLACED_DEF=$(ECO_BUILD)/final.def || failed="$$failed check-floorplan"; \
	if [ -n "$$failed" ]; then echo "signoff-eco: failed:$$failed"; exit 1; fi; \
	echo "signoff-eco: every step passed"
