# Idle standard-cell power against full load

POWER_CHECK ?= build/power_check
POWER_ARGS ?=
POWER_FULL_RUN := test=workload
POWER_IDLE_RUN := test=idle
IDLE_POWER := $(PYTHON_EXE) tests/power/idle_power.py --limits signoff/rem.limits.toml

.PHONY: idle-power idle-power-fault power-full power-idle

power-full:
	$(SIGNOFF) run $(CONFIG) --only power -j $(NUM_CORES) $(POWER_ARGS) -D workload="$(POWER_FULL_RUN)" \
	  --out $(POWER_CHECK)/full

# The idle run is counted from the FIGURE idle_from_ns that its bench prints to its end, which
# leaves out the reset and the cell-symbol that it sends first.
power-idle:
	$(SIGNOFF) run $(CONFIG) --only power -j $(NUM_CORES) $(POWER_ARGS) -D workload="$(POWER_IDLE_RUN)" \
	  -D power_from=idle_from_ns --out $(POWER_CHECK)/idle

idle-power: power-full power-idle
	$(IDLE_POWER) --full "$(POWER_FULL_RUN)" $(POWER_CHECK)/full/report.json \
	  --idle "$(POWER_IDLE_RUN)" $(POWER_CHECK)/idle/report.json

# Reports whose idle share is above the limit, reports at another corner than the
# limits file's, and idle runs whose window figures are missing or unreadable
IDLE_POWER_CASES := tests/cases/idle_power

idle-power-fault:
	status=0; \
	$(IDLE_POWER) --full test=workload $(IDLE_POWER_CASES)_over/workload/report.json \
	  --idle test=idle $(IDLE_POWER_CASES)_over/idle/report.json || status=$$?; \
	if [ $$status -ne 1 ]; then echo "idle-power-fault: the comparison gave status $$status, not a FAIL"; exit 1; fi
	status=0; \
	$(IDLE_POWER) --full test=workload $(IDLE_POWER_CASES)_typical/workload/report.json \
	  --idle test=idle $(IDLE_POWER_CASES)_typical/idle/report.json || status=$$?; \
	if [ $$status -ne 2 ]; then echo "idle-power-fault: reports at the typical corner gave status $$status, not an ERROR"; exit 1; fi
	for window in missing unparsable; do \
	  status=0; \
	  $(IDLE_POWER) --full test=workload $(IDLE_POWER_CASES)_over/workload/report.json \
	    --idle test=idle $(IDLE_POWER_CASES)_window_$$window/idle/report.json || status=$$?; \
	  if [ $$status -ne 2 ]; then echo "idle-power-fault: $$window window figures gave status $$status, not an ERROR"; exit 1; fi; \
	done
	@echo "idle-power-fault: the comparison fails on $(IDLE_POWER_CASES)_over and stops on $(IDLE_POWER_CASES)_typical and _window_*"
