# kit-update ECO on the frozen final database
# Included by the main Makefile, whose ROOT, BUILD, SETUP, OPENROAD, PYTHON and FORCE it uses.
# Each stage reads the database of the stage before it and runs again only when the content of
# an input has changed. KIT is the folder written by eco/kit_update.py.
ECO_BUILD ?= $(ROOT)/build/mamey_tex_eco
FROZEN_ODB ?= $(BUILD)/final.odb
KIT ?= $(ECO_BUILD)/kit
ECO_KEYS := $(ECO_BUILD)/keys
ECO_LOGS := $(ECO_BUILD)/logs
ECO_ROUTE_MEMORY ?= 24

ECO_RUN := cd $(ROOT) && ECO_BUILD=$(ECO_BUILD) KIT=$(KIT) FROZEN_ODB=$(FROZEN_ODB) SDC=$(ROOT)/constraints/func.sdc
ECO_INPUTS := $(SETUP) $(ROOT)/eco/setup.tcl $(ROOT)/constraints/func.sdc \
  $(KIT)/banned.txt $(KIT)/dont_use.txt $(KIT)/rcx_patterns.rules $(KIT)/setRC.tcl

define eco_key
	@mkdir -p $(ECO_KEYS) $(ECO_LOGS)
	@{ cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(1)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: eco-before eco-swap eco-repair eco-route eco-finish eco-gds

eco-before: $(ECO_BUILD)/0_before.odb
eco-swap: $(ECO_BUILD)/1_swap.odb
eco-repair: $(ECO_BUILD)/2_repair.odb
eco-route: $(ECO_BUILD)/3_route.odb
eco-finish: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

# The two modes cannot share a session, so the shift session reads the SPEF of the first.
$(ECO_KEYS)/before.key: FORCE
	$(call eco_key,$(FROZEN_ODB) $(ECO_INPUTS) $(ROOT)/constraints/shift.sdc $(ROOT)/flow/report_clock.tcl $(ROOT)/eco/before.tcl $(ROOT)/flow/routed.tcl)

$(ECO_BUILD)/0_before.odb: $(ECO_KEYS)/before.key
	$(ECO_RUN) $(OPENROAD) eco/before.tcl > $(ECO_LOGS)/before_func.log 2>&1 || { rm -f $@; tail -30 $(ECO_LOGS)/before_func.log; exit 1; }
	$(ECO_RUN) SDC=$(ROOT)/constraints/shift.sdc $(OPENROAD) eco/before.tcl > $(ECO_LOGS)/before_shift.log 2>&1 || { rm -f $@; tail -30 $(ECO_LOGS)/before_shift.log; exit 1; }
	@cat $(ECO_BUILD)/before.txt

$(ECO_BUILD)/before.txt $(ECO_BUILD)/before.spef: $(ECO_BUILD)/0_before.odb ;

$(ECO_KEYS)/swap.key: $(ECO_BUILD)/0_before.odb FORCE
	$(call eco_key,$(ECO_BUILD)/0_before.odb $(ECO_INPUTS) $(ROOT)/eco/swap.tcl)

$(ECO_BUILD)/1_swap.odb: $(ECO_KEYS)/swap.key
	$(ECO_RUN) $(OPENROAD) eco/swap.tcl > $(ECO_LOGS)/swap.log 2>&1 || { rm -f $@; tail -30 $(ECO_LOGS)/swap.log; exit 1; }
	@grep "^swap" $(ECO_LOGS)/swap.log

$(ECO_KEYS)/repair.key: $(ECO_BUILD)/1_swap.odb FORCE
	$(call eco_key,$(ECO_BUILD)/1_swap.odb $(ECO_INPUTS) $(ROOT)/eco/repair.tcl $(ROOT)/flow/routed.tcl)

$(ECO_BUILD)/2_repair.odb: $(ECO_KEYS)/repair.key
	$(ECO_RUN) $(OPENROAD) eco/repair.tcl > $(ECO_LOGS)/repair.log 2>&1 || { rm -f $@; tail -30 $(ECO_LOGS)/repair.log; exit 1; }
	@grep "^repair" $(ECO_LOGS)/repair.log

# The detailed route takes about 20 GB. It waits for the memory lock on its own, and then does
# not start with less than ECO_ROUTE_MEMORY GB available.
$(ECO_KEYS)/route.key: $(ECO_BUILD)/2_repair.odb $(ECO_BUILD)/0_before.odb FORCE
	$(call eco_key,$(ECO_BUILD)/2_repair.odb $(ECO_BUILD)/0_before.odb $(ECO_INPUTS) $(ROOT)/eco/route.tcl $(ROOT)/flow/routed.tcl)

$(ECO_BUILD)/3_route.odb: $(ECO_KEYS)/route.key
	@( flock -x 9; \
	  available=$$(awk '/^MemAvailable/ {print int($$2 / 1048576)}' /proc/meminfo); \
	  if [ "$$available" -lt $(ECO_ROUTE_MEMORY) ]; then \
	    echo "eco-route: $$available GB available, $(ECO_ROUTE_MEMORY) GB needed"; exit 1; \
	  fi; \
	  echo "$(ECO_RUN) $(OPENROAD) eco/route.tcl"; \
	  $(ECO_RUN) $(OPENROAD) eco/route.tcl > $(ECO_LOGS)/route.log 2>&1 || { tail -30 $(ECO_LOGS)/route.log; exit 1; } \
	) 9>$(MEMORY_LOCK)
	@grep -E "^route|DRT-0199" $(ECO_LOGS)/route.log | tail -8

# The frozen flow's finishing and router check serve here too, with the kit's files.
ECO_FLOW_RUN := $(ECO_RUN) BUILD_DIR=$(ECO_BUILD) DONT_USE_FILE=$(KIT)/dont_use.txt RC_SETUP=$(KIT)/setRC.tcl \
  RCX_RULES=$(KIT)/rcx_patterns.rules

$(ECO_KEYS)/finish.key: $(ECO_BUILD)/3_route.odb FORCE
	$(call eco_key,$(ECO_BUILD)/3_route.odb $(ECO_INPUTS) $(ROOT)/flow/finish.tcl $(ROOT)/flow/routed.tcl $(ROOT)/flow/drc.tcl)

$(ECO_BUILD)/final.odb: $(ECO_KEYS)/finish.key
	$(ECO_FLOW_RUN) FINISH_INPUT=3_route.odb $(OPENROAD) flow/finish.tcl > $(ECO_LOGS)/finish.log 2>&1 || { rm -f $@; tail -30 $(ECO_LOGS)/finish.log; exit 1; }
	@grep "^finish" $(ECO_LOGS)/finish.log
	$(ECO_FLOW_RUN) $(CHECK_LOCK) $(OPENROAD) flow/drc.tcl > $(ECO_LOGS)/final_drc.log 2>&1 || { tail -30 $(ECO_LOGS)/final_drc.log; exit 1; }
	@grep -E "^drc" $(ECO_LOGS)/final_drc.log

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.odb ;

$(ECO_KEYS)/gds.key: $(ECO_BUILD)/final.def FORCE
	$(call eco_key,$(ECO_BUILD)/final.def $(ROOT)/flow/gds.py)

$(ECO_BUILD)/final.gds: $(ECO_KEYS)/gds.key
	cd $(ROOT) && $(PYTHON) flow/gds.py --def $(ECO_BUILD)/final.def --out $@ > $(ECO_LOGS)/gds.log 2>&1 || { tail -30 $(ECO_LOGS)/gds.log; exit 1; }
	@grep -E "^gds" $(ECO_LOGS)/gds.log
