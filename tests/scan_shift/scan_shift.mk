# Scan shift simulation through every chain
# The database is checked as it stands and never rebuilt from here.

SCAN_DATABASE ?= $(BUILD)/6_final.odb
SCAN_SHIFT_OUT ?= build/scan_shift/run
SCAN_SHIFT_FAULT := build/scan_shift/fault
IVERILOG ?= iverilog
VVP ?= vvp

# $(call scan_shift,DATABASE,OUTPUT FOLDER)
define scan_shift
	test -f $(1) || { echo "scan_shift: FAIL no database $(1)"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)
	$(FLOW_ENV) SCAN_DATABASE=$(abspath $(1)) SCAN_OUT=$(abspath $(2)) \
	  timeout 1200 $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(2)/chains.log \
	  tests/scan_shift/scan_chains.tcl > /dev/null || { grep '^scan_chains: ' $(2)/chains.log | head -80; exit 1; }
	grep '^scan_chains: ' $(2)/chains.log
	tclsh tests/scan_shift/cell_models.tcl $(PLATFORM_COPY)/verilog $(2)/cells.v
	timeout 1200 $(IVERILOG) -g2012 -s scan_shift_tb -I $(2) -o $(2)/scan_shift.vvp \
	  tests/scan_shift/scan_shift_tb.sv $(2)/rem_top.v $(2)/cells.v \
	  sim/fakeram_256x128.sv sim/fakeram7_128x64.sv > $(2)/compile.log 2>&1 \
	  || { grep -v 'ifnone with an edge-sensitive path' $(2)/compile.log | head -40; exit 1; }
	status=0; timeout 3600 $(VVP) -n $(2)/scan_shift.vvp +chains=$(2)/chains.txt > $(2)/simulation.log 2>&1 || status=$$?; \
	  grep '^scan_shift: ' $(2)/simulation.log || tail -20 $(2)/simulation.log; \
	  test $$status -eq 0 || { echo "scan_shift: FAIL simulation exit status $$status"; exit 1; }
	grep -q '^scan_shift: PASS' $(2)/simulation.log
endef

.PHONY: scan-shift scan-shift-fault

scan-shift:
	$(call scan_shift,$(SCAN_DATABASE),$(SCAN_SHIFT_OUT))

# Planted faults
# A cut chain must fail the trace, a flop that leaves shift mode must
# fail the simulation while its chain still traces as complete, and a
# plain flop beside the chains must fail the trace as a functional
# register outside scan.
scan-shift-fault:
	test -f $(SCAN_DATABASE) || { echo "scan_shift: FAIL no database $(SCAN_DATABASE)"; exit 1; }
	rm -rf $(SCAN_SHIFT_FAULT) && mkdir -p $(SCAN_SHIFT_FAULT)
	for fault in scan_chain_cut scan_enable_cut scan_register_outside; do \
	  FAULT_DATABASE=$(abspath $(SCAN_DATABASE)) FAULT_OUTPUT=$(abspath $(SCAN_SHIFT_FAULT))/$$fault.odb \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(SCAN_SHIFT_FAULT)/$$fault.log \
	    tests/cases/$$fault.tcl > /dev/null; \
	  grep "^$$fault: " $(SCAN_SHIFT_FAULT)/$$fault.log; \
	done
	! $(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(SCAN_SHIFT_FAULT)/scan_chain_cut.odb \
	  SCAN_SHIFT_OUT=$(SCAN_SHIFT_FAULT)/scan_chain_cut > $(SCAN_SHIFT_FAULT)/scan_chain_cut.run.log 2>&1
	victim=$$(sed -n 's/^scan_chain_cut: SI of \(.*\) tied low$$/\1/p' $(SCAN_SHIFT_FAULT)/scan_chain_cut.log); \
	  test -n "$$victim" && grep -F -x -q "$$victim" $(SCAN_SHIFT_FAULT)/scan_chain_cut/unchained.txt
	grep '^scan_chains: FAIL' $(SCAN_SHIFT_FAULT)/scan_chain_cut/chains.log
	! $(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(SCAN_SHIFT_FAULT)/scan_enable_cut.odb \
	  SCAN_SHIFT_OUT=$(SCAN_SHIFT_FAULT)/scan_enable_cut > $(SCAN_SHIFT_FAULT)/scan_enable_cut.run.log 2>&1
	grep -q '^scan_chains: PASS' $(SCAN_SHIFT_FAULT)/scan_enable_cut/chains.log
	grep '^scan_shift: .*FAIL' $(SCAN_SHIFT_FAULT)/scan_enable_cut/simulation.log
	! $(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(SCAN_SHIFT_FAULT)/scan_register_outside.odb \
	  SCAN_SHIFT_OUT=$(SCAN_SHIFT_FAULT)/scan_register_outside > $(SCAN_SHIFT_FAULT)/scan_register_outside.run.log 2>&1
	grep '^scan_chains: FAIL scan_register_outside_flop .* storage cell outside the chains' \
	  $(SCAN_SHIFT_FAULT)/scan_register_outside/chains.log
	@echo "scan_shift: PASS the three planted faults fail the check"
