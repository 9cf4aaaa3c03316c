# four_state: four-state reset check under Icarus

IVERILOG ?= iverilog
VVP ?= vvp
FOUR_STATE_DIR := build/four_state
FOUR_STATE_FAULT_DIR := $(FOUR_STATE_DIR)/fault
FOUR_STATE_SOURCES := sim/fakeram_256x128.sv sim/fakeram7_128x64.sv \
  tests/four_state/clock_gate_cell.sv tests/four_state/rem_four_state_tb.sv

# $(call four_state_run,PROJECT,OUTPUT) builds the check from the checkout at PROJECT and runs it.
# The concurrent assertions of the RTL are left out, because Icarus cannot compile them.
four_state_run = \
  mkdir -p $(2); \
  out=$$(realpath $(2)); \
  rm -f $$out/run.log $$out/rem_four_state.vvp; \
  if ! ( cd $(1) && $(IVERILOG) -g2012 -gsupported-assertions -s rem_four_state_tb -o $$out/rem_four_state.vvp \
         $$($(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
         $(FOUR_STATE_SOURCES) ) > $$out/compile.log 2>&1; then \
    { grep -iE 'error|sorry' $$out/compile.log | grep -v 'constant selects' | head -20 || true; }; \
    echo "FOUR-STATE FAIL: Icarus cannot compile the design, see $$out/compile.log" | tee $$out/run.log; \
    false; \
  else \
    status=0; \
    timeout 300 $(VVP) -n $$out/rem_four_state.vvp > $$out/run.log 2>&1 || status=$$?; \
    cat $$out/run.log; \
    if [ $$status -eq 124 ]; then echo "FOUR-STATE FAIL: vvp time-out" | tee -a $$out/run.log; fi; \
    [ $$status -eq 0 ] && grep -q '^FOUR-STATE PASS' $$out/run.log; \
  fi

.PHONY: four-state four-state-fault

four-state:
	@$(call four_state_run,.,$(FOUR_STATE_DIR))

# The check must reject a copy in which csr_ack has lost its reset.
four-state-fault:
	rm -rf $(FOUR_STATE_FAULT_DIR)
	mkdir -p $(FOUR_STATE_FAULT_DIR)/project
	cp -r design.json rtl sim tests $(FOUR_STATE_FAULT_DIR)/project/
	patch -s -p1 -d $(FOUR_STATE_FAULT_DIR)/project < tests/cases/four_state_no_reset.patch
	@if ( $(call four_state_run,$(FOUR_STATE_FAULT_DIR)/project,$(FOUR_STATE_FAULT_DIR)) ); then \
	  echo "FOUR-STATE FAULT FAIL: the check passed with csr_ack out of reset"; \
	  exit 1; \
	fi
	@grep -q '^FOUR-STATE FAIL: .* first csr_ack is x' $(FOUR_STATE_FAULT_DIR)/run.log || \
	  { echo "FOUR-STATE FAULT FAIL: the check failed, but not on csr_ack"; exit 1; }
	@echo "FOUR-STATE FAULT PASS: the check rejects csr_ack out of reset"
