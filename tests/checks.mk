CHECKS_DIR ?= build/checks
CHECKS_PYTHON ?= python3
SCAN_ODB ?= build/mamey_tex/4_place.odb
CLOCK_ODB ?= build/mamey_tex/5_cts.odb
VT_ODB ?= build/mamey_tex/5_cts.odb
XCHECK_NETLIST ?= $(CHECKS_DIR)/scan_shift/netlist.v
POWERUP_RTL ?= rtl

.PHONY: scan-shift scan-shift-fault xcheck xcheck-fault xcheck-netlist xcheck-netlist-fault powerup powerup-fault clock-report vt-report

# scan shift through every chain of the stitched netlist
$(CHECKS_DIR)/scan_shift/netlist.v: $(SCAN_ODB) tests/scan_shift/write_netlist.tcl
	@mkdir -p $(@D)
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$@ openroad -no_init -exit tests/scan_shift/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

scan-shift: $(CHECKS_DIR)/scan_shift/netlist.v
	$(CHECKS_PYTHON) tests/scan_shift/scan_shift.py --netlist $< --work $(CHECKS_DIR)/scan_shift

# Each broken copy must fail: a tied SI leaves its chain without a length, and a tied SE is
# seen only by the simulation.
scan-shift-fault: $(CHECKS_DIR)/scan_shift/netlist.v
	@for pin in SI SE; do \
	  work=$(CHECKS_DIR)/scan_shift_fault/$$pin; \
	  $(CHECKS_PYTHON) tests/scan_shift/break_chain.py --netlist $< --out $$work/netlist.v --pin $$pin --chain 3 || exit 1; \
	  if $(CHECKS_PYTHON) tests/scan_shift/scan_shift.py --netlist $$work/netlist.v --work $$work > $$work/check.log 2>&1; then \
	    cat $$work/check.log; echo "scan-shift-fault: the netlist with $$pin tied low passed"; exit 1; \
	  fi; \
	  grep -E "FAILED|mismatches|reaches" $$work/check.log; \
	done
	@echo "scan-shift-fault: both broken netlists fail"

# four-state simulation of the RTL
xcheck:
	$(CHECKS_PYTHON) tests/xcheck/xcheck.py --work $(CHECKS_DIR)/xcheck

# The copy of the sample queue without its valid reset must fail.
xcheck-fault:
	@mkdir -p $(CHECKS_DIR)/xcheck_fault
	grep -v "out_valid <= 1'b0;" rtl/sample_output.sv > $(CHECKS_DIR)/xcheck_fault/sample_output.sv
	@if cmp -s rtl/sample_output.sv $(CHECKS_DIR)/xcheck_fault/sample_output.sv; then echo "xcheck-fault: no reset line removed"; exit 1; fi
	@if $(CHECKS_PYTHON) tests/xcheck/xcheck.py --work $(CHECKS_DIR)/xcheck_fault \
	    --replace $(CHECKS_DIR)/xcheck_fault/sample_output.sv > $(CHECKS_DIR)/xcheck_fault/check.log 2>&1; then \
	  cat $(CHECKS_DIR)/xcheck_fault/check.log; echo "xcheck-fault: the RTL without the reset passed"; exit 1; \
	fi
	@tail -3 $(CHECKS_DIR)/xcheck_fault/check.log
	@echo "xcheck-fault: the RTL without the reset fails"

# four-state simulation of a gate-level netlist
xcheck-netlist: $(XCHECK_NETLIST)
	$(CHECKS_PYTHON) tests/xcheck/xcheck.py --netlist $(XCHECK_NETLIST) --work $(CHECKS_DIR)/xcheck_netlist

# The copy with the valid reset of the sample queue tied off must fail on unknown outputs,
# not on anything else.
xcheck-netlist-fault: $(XCHECK_NETLIST)
	$(CHECKS_PYTHON) tests/xcheck/break_reset.py --netlist $(XCHECK_NETLIST) --out $(CHECKS_DIR)/xcheck_netlist_fault/netlist.v
	@if $(CHECKS_PYTHON) tests/xcheck/xcheck.py --netlist $(CHECKS_DIR)/xcheck_netlist_fault/netlist.v \
	    --work $(CHECKS_DIR)/xcheck_netlist_fault > $(CHECKS_DIR)/xcheck_netlist_fault/check.log 2>&1; then \
	  cat $(CHECKS_DIR)/xcheck_netlist_fault/check.log; echo "xcheck-netlist-fault: the netlist with the broken reset passed"; exit 1; \
	fi
	@if ! grep -q "unknown control outputs" $(CHECKS_DIR)/xcheck_netlist_fault/check.log; then \
	  cat $(CHECKS_DIR)/xcheck_netlist_fault/check.log; echo "xcheck-netlist-fault: the check failed without unknown outputs"; exit 1; \
	fi
	@grep -m3 "^xcheck: at" $(CHECKS_DIR)/xcheck_netlist_fault/check.log
	@tail -3 $(CHECKS_DIR)/xcheck_netlist_fault/check.log
	@echo "xcheck-netlist-fault: the netlist with the broken reset fails"

# power-ups from random flop states, core reset released before the ring reset
powerup:
	$(CHECKS_PYTHON) tests/powerup/powerup.py --rtl $(POWERUP_RTL) --work $(CHECKS_DIR)/powerup

# The copy whose crossing is armed without waiting for the ring reset must fail on its
# power-ups, not on the build.
powerup-fault:
	@mkdir -p $(CHECKS_DIR)/powerup_fault
	sed 's/armed <= (armed | ~request_sync) & ring_released;/armed <= armed | ~request_sync;/' \
	  $(POWERUP_RTL)/core_registers.sv > $(CHECKS_DIR)/powerup_fault/core_registers.sv
	@if cmp -s $(POWERUP_RTL)/core_registers.sv $(CHECKS_DIR)/powerup_fault/core_registers.sv; then \
	  echo "powerup-fault: the arming line was not found, nothing undone"; exit 1; \
	fi
	@if $(CHECKS_PYTHON) tests/powerup/powerup.py --rtl $(POWERUP_RTL) --work $(CHECKS_DIR)/powerup_fault \
	    --replace $(CHECKS_DIR)/powerup_fault/core_registers.sv > $(CHECKS_DIR)/powerup_fault/check.log 2>&1; then \
	  cat $(CHECKS_DIR)/powerup_fault/check.log; echo "powerup-fault: the RTL armed before the ring reset passed"; exit 1; \
	fi
	@if ! grep -q "^powerup: FAILED, [0-9]* of [0-9]* power-ups" $(CHECKS_DIR)/powerup_fault/check.log || \
	    ! grep -qE " failed \(.*(tex_ready low for|reset value)" $(CHECKS_DIR)/powerup_fault/check.log; then \
	  cat $(CHECKS_DIR)/powerup_fault/check.log; echo "powerup-fault: the check failed without a slot or register from a power-up command"; exit 1; \
	fi
	@grep -m3 " failed (" $(CHECKS_DIR)/powerup_fault/check.log
	@tail -3 $(CHECKS_DIR)/powerup_fault/check.log
	@echo "powerup-fault: the RTL armed before the ring reset fails"

# clock tree and threshold flavours
clock-report:
	@mkdir -p $(CHECKS_DIR)
	CLOCK_ODB=$(CLOCK_ODB) $(if $(CLOCK_SPEF),CLOCK_SPEF=$(CLOCK_SPEF)) openroad -no_init -exit flow/report_clock.tcl > $(CHECKS_DIR)/clock_report.log 2>&1; \
	  status=$$?; grep -v "^\[" $(CHECKS_DIR)/clock_report.log | grep -A30 "^clock report" ; exit $$status

vt-report:
	@mkdir -p $(CHECKS_DIR)
	VT_ODB=$(VT_ODB) openroad -no_init -exit flow/report_vt.tcl > $(CHECKS_DIR)/vt_report.log 2>&1; \
	  status=$$?; grep -A20 "^vt report" $(CHECKS_DIR)/vt_report.log; exit $$status
