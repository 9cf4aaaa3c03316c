# Supply feed points for sign-off

POWER_DB ?= $(BUILD)/6_final.odb
POWER_SOURCES := signoff/rem.sources.toml
POWER_OPENROAD = PLATFORM_DIR=$(ROOT)/$(PLATFORM_COPY) $(OPENROAD) -exit -no_init -threads 1

.PHONY: power-sources power-sources-fault

# Rerun after any change of the grid or the outline, and commit the file.
power-sources:
	POWER_DB=$(POWER_DB) POWER_SOURCES=$(POWER_SOURCES) $(POWER_OPENROAD) flow/power_sources.tcl

# Bad inputs
# A grid without VSS straps on M7 and a missing database must each stop
# the generator with its message and leave no file behind.
POWER_FAULTS := build/power_sources_faults

# $(call power_fault,CASE,DATABASE,MESSAGE)
define power_fault
	@rm -f $(POWER_FAULTS)/$(1).toml
	@if POWER_DB=$(2) POWER_SOURCES=$(POWER_FAULTS)/$(1).toml $(POWER_OPENROAD) flow/power_sources.tcl \
	    > $(POWER_FAULTS)/$(1).log 2>&1; then \
	  echo "power-sources-fault: FAIL $(1) passed"; exit 1; \
	fi; \
	if ! grep -q -E '$(3)' $(POWER_FAULTS)/$(1).log; then \
	  echo "power-sources-fault: FAIL $(1) failed without the message '$(3)', see $(POWER_FAULTS)/$(1).log"; exit 1; \
	fi; \
	if [ -e $(POWER_FAULTS)/$(1).toml ]; then \
	  echo "power-sources-fault: FAIL $(1) wrote $(POWER_FAULTS)/$(1).toml"; exit 1; \
	fi; \
	echo "power-sources-fault: $(1): $$(grep -m1 -E '$(3)' $(POWER_FAULTS)/$(1).log)"
endef

power-sources-fault:
	mkdir -p $(POWER_FAULTS)
	$(call power_fault,no_vss_straps,tests/cases/power_no_vss_straps.def,power-sources: ERROR no M7 straps on VSS)
	$(call power_fault,vss_strap_gap,tests/cases/power_vss_strap_gap.def,power-sources: ERROR no M7 strap of VSS within)
	$(call power_fault,missing,$(POWER_FAULTS)/missing.odb,power-sources: ERROR cannot read)
	@echo "power-sources-fault: PASS the generator stops on every bad input"
