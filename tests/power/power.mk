# Idle standard-cell power against full load

POWER_CHECK := build/power_check
POWER_FULL_RUN := test=workload
POWER_IDLE_RUN := test=idle
IDLE_POWER := $(PYTHON_EXE) tests/power/idle_power.py

.PHONY: idle-power idle-power-fault power-full power-idle

power-full:
	$(SIGNOFF) run $(CONFIG) --only power -j $(NUM_CORES) -D workload="$(POWER_FULL_RUN)" --out $(POWER_CHECK)/full

power-idle:
	$(SIGNOFF) run $(CONFIG) --only power -j $(NUM_CORES) -D workload="$(POWER_IDLE_RUN)" --out $(POWER_CHECK)/idle

idle-power: power-full power-idle
	$(IDLE_POWER) --full "$(POWER_FULL_RUN)" $(POWER_CHECK)/full/report.json \
	  --idle "$(POWER_IDLE_RUN)" $(POWER_CHECK)/idle/report.json

# Two reports whose idle share is above the limit
IDLE_POWER_CASE := tests/cases/idle_power_over

idle-power-fault:
	status=0; \
	$(IDLE_POWER) --full test=workload $(IDLE_POWER_CASE)/workload/report.json \
	  --idle test=idle $(IDLE_POWER_CASE)/idle/report.json || status=$$?; \
	if [ $$status -ne 1 ]; then echo "idle-power-fault: the comparison gave status $$status, not a FAIL"; exit 1; fi
	@echo "idle-power-fault: the comparison fails on $(IDLE_POWER_CASE)"
