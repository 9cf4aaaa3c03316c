# layout

# DB names the input of a single check: a GDS for gds-layers, a database
# for the others. clock-report reads SPEF_SLOW and SPEF_FAST when given.
# SPEF sets both, with % standing for the corner (build/rem/views/rem_top_%.spef).
LAYOUT_OUT ?= build/layout_checks
LAYOUT_THREADS ?= 2
LAYOUT_OPENROAD = PLATFORM_DIR=$(ROOT)/$(PLATFORM_COPY) $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS)

.PHONY: layout-checks gds-layers strap-share slvt-share clock-report layout-checks-faults clock-report-faults

layout-checks: gds-layers strap-share slvt-share clock-report

gds-layers:
	mkdir -p $(LAYOUT_OUT)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) tests/layout/gds_layers.py \
	  $(or $(DB),$(BUILD)/6_final.gds) $(LAYOUT_OUT)/gds_layers.rpt

strap-share:
	mkdir -p $(LAYOUT_OUT)
	LAYOUT_DB=$(or $(DB),$(BUILD)/6_final.odb) LAYOUT_REPORT=$(LAYOUT_OUT)/strap_share.rpt \
	  $(LAYOUT_OPENROAD) -log $(LAYOUT_OUT)/strap_share.log tests/layout/strap_share.tcl

slvt-share:
	mkdir -p $(LAYOUT_OUT)
	LAYOUT_DB=$(or $(DB),$(BUILD)/6_final.odb) LAYOUT_REPORT=$(LAYOUT_OUT)/slvt_share.rpt \
	  $(LAYOUT_OPENROAD) -log $(LAYOUT_OUT)/slvt_share.log tests/layout/slvt_share.tcl

# One session per corner, so each reads only its own libraries. A routed
# database without a SPEF for the corner is extracted into LAYOUT_OUT.
SPEF_SLOW ?= $(subst %,slow,$(SPEF))
SPEF_FAST ?= $(subst %,fast,$(SPEF))

clock-report:
	mkdir -p $(LAYOUT_OUT)
	status=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then spef='$(SPEF_SLOW)'; else spef='$(SPEF_FAST)'; fi; \
	  LAYOUT_DB=$(or $(DB),$(BUILD)/6_final.odb) LAYOUT_CORNER=$$corner SPEF=$$spef \
	  LAYOUT_EXTRACTED=$(LAYOUT_OUT)/clock_extract_$$corner.spef \
	  LAYOUT_REPORT=$(LAYOUT_OUT)/clock_report_$$corner.rpt LAYOUT_SINKS=$(LAYOUT_OUT)/clock_sinks_$$corner.tsv \
	    $(LAYOUT_OPENROAD) -log $(LAYOUT_OUT)/clock_report_$$corner.log tests/layout/clock_report.tcl || status=1; \
	done; \
	exit $$status

# Bad inputs
# Each check must fail on its bad input with the message given, and on a
# missing and an unreadable input with an error. The strap cases are
# copies of the power-grid database, the first one that has the straps.
LAYOUT_FAULTS := $(LAYOUT_OUT)/faults
LAYOUT_BAD_FILE := tests/cases/not_a_layout.txt

# $(call layout_fault,CASE,MESSAGE,TARGET AND SETTINGS)
define layout_fault
	@if $(MAKE) --no-print-directory $(3) LAYOUT_OUT=$(LAYOUT_FAULTS)/$(1) > $(LAYOUT_FAULTS)/$(1).log 2>&1; then \
	  echo "layout-checks-faults: FAIL $(1) passed"; exit 1; \
	fi; \
	if ! grep -q -E '$(2)' $(LAYOUT_FAULTS)/$(1).log; then \
	  echo "layout-checks-faults: FAIL $(1) failed without the message '$(2)', see $(LAYOUT_FAULTS)/$(1).log"; exit 1; \
	fi; \
	echo "layout-checks-faults: $(1): $$(grep -m1 -E '$(2)' $(LAYOUT_FAULTS)/$(1).log)"
endef

layout-checks-faults:
	mkdir -p $(LAYOUT_FAULTS)
	$(PYTHON_EXE) tests/cases/gds_m8_box.py $(LAYOUT_FAULTS)/m8_box.gds
	$(call layout_fault,gds_m8_box,gds-layers: FAIL .*80/0 M8,gds-layers DB=$(LAYOUT_FAULTS)/m8_box.gds)
	CASE_SOURCE=$(BUILD)/2_4_pdn.odb CASE_OUTPUT=$(LAYOUT_FAULTS)/strap_wide.odb \
	  $(LAYOUT_OPENROAD) tests/cases/strap_widen.tcl
	$(call layout_fault,strap_wide,strap-share: FAIL .*M7 west region,strap-share DB=$(LAYOUT_FAULTS)/strap_wide.odb)
	CASE_SOURCE=$(BUILD)/2_4_pdn.odb CASE_OUTPUT=$(LAYOUT_FAULTS)/strap_rule_range.odb \
	  $(LAYOUT_OPENROAD) tests/cases/strap_rule_range.tcl
	$(call layout_fault,strap_rule_range,strap-share: ERROR M7 has a conditional SPACING rule,strap-share DB=$(LAYOUT_FAULTS)/strap_rule_range.odb)
	$(call layout_fault,slvt_heavy,slvt-share: FAIL SLVT,slvt-share DB=tests/cases/slvt_heavy.def)
	$(call layout_fault,gds-layers_missing,gds-layers: ERROR,gds-layers DB=$(LAYOUT_FAULTS)/missing)
	$(call layout_fault,gds-layers_unreadable,gds-layers: ERROR,gds-layers DB=$(LAYOUT_BAD_FILE))
	$(call layout_fault,strap-share_missing,strap-share: ERROR,strap-share DB=$(LAYOUT_FAULTS)/missing)
	$(call layout_fault,strap-share_unreadable,strap-share: ERROR,strap-share DB=$(LAYOUT_BAD_FILE))
	$(call layout_fault,slvt-share_missing,slvt-share: ERROR,slvt-share DB=$(LAYOUT_FAULTS)/missing)
	$(call layout_fault,slvt-share_unreadable,slvt-share: ERROR,slvt-share DB=$(LAYOUT_BAD_FILE))
	$(MAKE) --no-print-directory clock-report-faults LAYOUT_OUT=$(LAYOUT_OUT)
	@echo "layout-checks-faults: PASS every check fails on its bad inputs"

# The late port register and the foreign SPEF are cases on the database
# after the tree, which needs no extraction.
CLOCK_FAULT_DB := $(BUILD)/4_3_cts_repair.odb

clock-report-faults:
	mkdir -p $(LAYOUT_FAULTS)
	$(call layout_fault,no_clock_tree,clock-report: FAIL no clock tree built,clock-report DB=$(BUILD)/3_3_detail_place.odb)
	$(call layout_fault,clock-report_missing,clock-report: ERROR,clock-report DB=$(LAYOUT_FAULTS)/missing)
	$(call layout_fault,clock-report_unreadable,clock-report: ERROR,clock-report DB=$(LAYOUT_BAD_FILE))
	$(call layout_fault,clock-report_spef_missing,clock-report: ERROR cannot read SPEF,clock-report DB=$(CLOCK_FAULT_DB) SPEF=$(LAYOUT_FAULTS)/missing.spef)
	$(call layout_fault,foreign_spef,clock-report: FAIL slow .*loaded nets have no parasitics,clock-report DB=$(CLOCK_FAULT_DB) SPEF=tests/cases/clock_report_foreign.spef)
	CASE_SOURCE=$(CLOCK_FAULT_DB) CASE_OUTPUT=$(LAYOUT_FAULTS)/port_register_late.odb \
	  $(LAYOUT_OPENROAD) tests/cases/clock_report_late_port.tcl
	$(call layout_fault,port_register_late,clock-report: FAIL slow .*clk port registers outside,clock-report DB=$(LAYOUT_FAULTS)/port_register_late.odb)
	@if ! grep -m1 'clock-report: FAIL slow' $(LAYOUT_FAULTS)/port_register_late.log | \
	    grep -qF "worst $$(cat $(LAYOUT_FAULTS)/port_register_late.odb.pin) at"; then \
	  echo "layout-checks-faults: FAIL port_register_late does not name $$(cat $(LAYOUT_FAULTS)/port_register_late.odb.pin) as the worst"; exit 1; \
	fi
