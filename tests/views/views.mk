# Checks of the hand-off views

# The views come from flow/views.mk (VIEWS_DIR, VIEWS_DATABASE, VIEWS_CORNERS).
VIEWS_CHECKS ?= build/views_checks
VIEWS_FAULTS = $(VIEWS_CHECKS)/faults
VIEWS_KIT_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
STA ?= sta

VIEWS_CHECK_ENV = PLATFORM_DIR=$(ROOT)/$(PLATFORM_COPY) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
  VIEWS_DATABASE=$(abspath $(VIEWS_DATABASE))

# $(call port_timing,SIDE,CORNER,FOLDER)
port_timing = $(VIEWS_CHECK_ENV) PORT_TIMING_SIDE=$(1) PORT_TIMING_CORNER=$(2) PORT_TIMING_DIR=$(abspath $(3)) \
  $(if $(filter block,$(1)),$(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(3)/block_$(2).log,$(STA) -no_init -exit) \
  tests/views/port_timing.tcl $(if $(filter model,$(1)),> $(3)/model_$(2).log 2>&1)

.PHONY: views-checks lef-check lef-check-fault model-check model-check-fault

# The views, then both checks, each run to its end
views-checks: views
	status=0; \
	$(MAKE) --no-print-directory lef-check || status=1; \
	$(MAKE) --no-print-directory model-check || status=1; \
	exit $$status

lef-check:
	mkdir -p $(VIEWS_CHECKS)
	tclsh tests/views/lef_check.tcl $(VIEWS_DIR)/rem_top.lef $(VIEWS_DIR)/rem_top.v $(VIEWS_KIT_TECH_LEF) \
	  | tee $(VIEWS_CHECKS)/lef_check.rpt

# One session a corner for the block and one for the model in its wrapper
model-check:
	mkdir -p $(VIEWS_CHECKS)
	rm -f $(VIEWS_CHECKS)/block_*.tsv $(VIEWS_CHECKS)/model_*.tsv
	for corner in $(VIEWS_CORNERS); do \
	  $(call port_timing,block,$$corner,$(VIEWS_CHECKS)) || exit 1; \
	  $(call port_timing,model,$$corner,$(VIEWS_CHECKS)) || { cat $(VIEWS_CHECKS)/model_$$corner.log; exit 1; }; \
	done
	tclsh tests/views/model_check.tcl $(VIEWS_CHECKS) $(VIEWS_CORNERS) | tee $(VIEWS_CHECKS)/model_check.rpt

# Bad inputs
# Each must fail with the message given. The bad abstracts are copies of
# the real one with one fault each.
# $(call views_fault,CASE,MESSAGE,COMMAND)
define views_fault
	@if $(3) > $(VIEWS_FAULTS)/$(1).log 2>&1; then \
	  echo "views faults: FAIL $(1) passed"; exit 1; \
	fi; \
	if ! grep -q -E '$(2)' $(VIEWS_FAULTS)/$(1).log; then \
	  echo "views faults: FAIL $(1) failed without the message '$(2)', see $(VIEWS_FAULTS)/$(1).log"; exit 1; \
	fi; \
	echo "views faults: $(1): $$(grep -m1 -E '$(2)' $(VIEWS_FAULTS)/$(1).log)"
endef

lef_check = tclsh tests/views/lef_check.tcl $(1) $(VIEWS_DIR)/rem_top.v $(VIEWS_KIT_TECH_LEF)

lef-check-fault:
	mkdir -p $(VIEWS_FAULTS)
	for kind in size pin_edge m8_obstruction; do \
	  tclsh tests/cases/views_lef_break.tcl $(VIEWS_DIR)/rem_top.lef $(VIEWS_FAULTS)/lef_$$kind.lef $$kind || exit 1; \
	done
	$(call views_fault,lef_size,lef-check: FAIL SIZE,$(call lef_check,$(VIEWS_FAULTS)/lef_size.lef))
	$(call views_fault,lef_pin_edge,lef-check: FAIL pin desc_valid is on the west edge,$(call lef_check,$(VIEWS_FAULTS)/lef_pin_edge.lef))
	$(call views_fault,lef_m8_obstruction,lef-check: FAIL OBS on M8,$(call lef_check,$(VIEWS_FAULTS)/lef_m8_obstruction.lef))
	$(call views_fault,lef_missing,lef-check: ERROR cannot read,$(call lef_check,$(VIEWS_FAULTS)/missing.lef))
	$(call views_fault,lef_unreadable,lef-check: ERROR,$(call lef_check,tests/cases/not_a_layout.txt))
	@echo "lef-check-fault: PASS the check fails on every bad abstract"

# The model figures are made from the block's own at the slow corner:
# an exact copy must pass, so that the failures below come from the faults.
MODEL_FAULT_KINDS := exact hold_shifted unparsed

model-check-fault:
	mkdir -p $(VIEWS_FAULTS)
	$(call port_timing,block,slow,$(VIEWS_FAULTS))
	for kind in $(MODEL_FAULT_KINDS); do \
	  mkdir -p $(VIEWS_FAULTS)/model_$$kind && cp $(VIEWS_FAULTS)/block_slow.tsv $(VIEWS_FAULTS)/model_$$kind/ && \
	  tclsh tests/cases/views_model_figures.tcl $(VIEWS_FAULTS)/block_slow.tsv \
	    $(VIEWS_FAULTS)/model_$$kind/model_slow.tsv $$kind || exit 1; \
	done
	tclsh tests/views/model_check.tcl $(VIEWS_FAULTS)/model_exact slow > $(VIEWS_FAULTS)/model_exact.log
	@echo "views faults: model_exact: $$(tail -1 $(VIEWS_FAULTS)/model_exact.log)"
	$(call views_fault,model_hold_shifted,model-check: .*descriptor inputs.*hold at desc_valid,tclsh tests/views/model_check.tcl $(VIEWS_FAULTS)/model_hold_shifted slow)
	$(call views_fault,model_unparsed,model-check: ERROR .*unparsed line,tclsh tests/views/model_check.tcl $(VIEWS_FAULTS)/model_unparsed slow)
	$(call views_fault,model_missing,model-check: ERROR cannot read,tclsh tests/views/model_check.tcl $(VIEWS_FAULTS)/missing slow)
	@echo "model-check-fault: PASS the check fails on every bad model"
