# routing, finishing and hand-off views
# Included by the main Makefile after its own stages, whose BUILD, KEYS, LOGS, SETUP, SDC,
# OPENROAD and write_key it uses. Each target runs again only when the content of an input
# has changed.
PYTHON ?= python3
VIEWS := $(BUILD)/views

.PHONY: route eco finish gds views

route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(VIEWS)/mamey_tex.lef

$(KEYS)/6_route.key: $(BUILD)/5_cts.odb FORCE
	$(call write_key,$(BUILD)/5_cts.odb $(SETUP) $(ROOT)/flow/route.tcl $(SDC),)

$(BUILD)/6_route.odb: $(KEYS)/6_route.key
	@mkdir -p $(LOGS)
	cd $(ROOT) && $(ROUTE_LOCK) $(OPENROAD) flow/route.tcl > $(LOGS)/6_route.log 2>&1 || { tail -30 $(LOGS)/6_route.log; exit 1; }
	@grep -E "^(clock tree|repair_design|timing repair|threshold flavours|global route|detailed route)" $(LOGS)/6_route.log || true
	@grep -E "GRT-0018|DRT-0199" $(LOGS)/6_route.log | tail -2 || true

# timing ECO on the routed database
$(KEYS)/6_eco.key: $(BUILD)/6_route.odb FORCE
	$(call write_key,$(BUILD)/6_route.odb $(SETUP) $(ROOT)/flow/eco.tcl $(ROOT)/flow/routed.tcl $(SDC),)

$(BUILD)/6_eco.odb: $(KEYS)/6_eco.key
	@mkdir -p $(LOGS)
	cd $(ROOT) && $(ROUTE_LOCK) $(OPENROAD) flow/eco.tcl > $(LOGS)/6_eco.log 2>&1 || { tail -30 $(LOGS)/6_eco.log; exit 1; }
	@grep -E "^eco" $(LOGS)/6_eco.log || true

# The router's check runs in a second session, since it needs 35 GB on its own.
$(KEYS)/final.key: $(BUILD)/6_eco.odb FORCE
	$(call write_key,$(BUILD)/6_eco.odb $(SETUP) $(ROOT)/flow/finish.tcl $(ROOT)/flow/routed.tcl $(ROOT)/flow/drc.tcl $(SDC),)

$(BUILD)/final.odb: $(KEYS)/final.key
	@mkdir -p $(LOGS)
	cd $(ROOT) && $(OPENROAD) flow/finish.tcl > $(LOGS)/final.log 2>&1 || { tail -30 $(LOGS)/final.log; exit 1; }
	@grep -E "^finish" $(LOGS)/final.log || true
	cd $(ROOT) && $(CHECK_LOCK) $(OPENROAD) flow/drc.tcl > $(LOGS)/final_drc.log 2>&1 || { tail -30 $(LOGS)/final_drc.log; exit 1; }
	@grep -E "^drc" $(LOGS)/final_drc.log

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb ;

$(KEYS)/gds.key: $(BUILD)/final.def FORCE
	$(call write_key,$(BUILD)/final.def $(ROOT)/flow/gds.py,)

$(BUILD)/final.gds: $(KEYS)/gds.key
	@mkdir -p $(LOGS)
	cd $(ROOT) && $(PYTHON) flow/gds.py --def $(BUILD)/final.def --out $@ > $(LOGS)/gds.log 2>&1 || { tail -30 $(LOGS)/gds.log; exit 1; }
	@grep -E "^gds" $(LOGS)/gds.log

# One openroad session a Liberty corner, and one for the abstract, netlist and SDC.
$(KEYS)/views.key: $(BUILD)/final.odb $(BUILD)/final.spef FORCE
	$(call write_key,$(BUILD)/final.odb $(BUILD)/final.spef $(ROOT)/flow/views.tcl $(ROOT)/flow/libraries.tcl $(SDC),)

$(VIEWS)/mamey_tex.lef: $(KEYS)/views.key
	@mkdir -p $(LOGS) $(VIEWS)
	for view in slow fast abstract; do \
	  cd $(ROOT) && VIEW=$$view $(OPENROAD) flow/views.tcl > $(LOGS)/views_$$view.log 2>&1 || { tail -30 $(LOGS)/views_$$view.log; exit 1; }; \
	done
	cp $(BUILD)/final.spef $(VIEWS)/mamey_tex.spef
	@grep -h "^views" $(LOGS)/views_slow.log $(LOGS)/views_fast.log

# layout pictures
# flow/picture.tcl needs a display, which xvfb-run gives it. save_image in this OpenROAD build
# writes PNG but not JPEG, so ImageMagick makes the JPEG.
RUN ?= r7
PICTURES := $(ROOT)/build/pictures

define picture
	rm -f $(PICTURES)/$(3).png
	cd $(ROOT) && PICTURE_DB=$(1) PICTURE_VIEW=$(2) PICTURE_PNG=$(PICTURES)/$(3).png \
	  xvfb-run -a openroad -no_init -exit -threads 4 flow/picture.tcl > $(PICTURES)/$(3).log 2>&1 \
	  || { tail -20 $(PICTURES)/$(3).log; exit 1; }
	magick $(PICTURES)/$(3).png -quality 85 $(ROOT)/runs/$(3).jpg
endef

.PHONY: pictures
pictures:
	@mkdir -p $(PICTURES)
	$(call picture,$(BUILD)/final.odb,final,$(RUN)_final)
	$(call picture,$(BUILD)/5_grt.odb,congestion,$(RUN)_grt_congestion)
	$(call picture,$(BUILD)/5_grt.odb,density,$(RUN)_grt_density)
