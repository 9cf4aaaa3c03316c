# Functional ECOs on a routed database
# The base's RTL, bench, model and flow stay as they are; each change is
# a patch in eco/, applied to a copy under ECO_BUILD. From the closed
# database (5_5_close) that it starts from, an ECO synthesizes its patched
# RTL as the base is synthesized, imports the logic that changed, repairs
# and routes only the changed nets, and ends with the closing stage, the
# leakage recovery, fill and GDS. ECO_NAME selects the ECO (make eco-final
# ECO_NAME=eco2).
#   eco1: descriptor drop, on the base
#   eco2: handshake outputs gated by their reset, on eco1

ECO_NAME := eco1
ECO_BUILD := build/$(ECO_NAME)
ifeq ($(ECO_NAME),eco1)
ECO_PATCHES := eco/desc_drop.patch
ECO_BASE := $(BUILD)/5_5_close
ECO_BASE_TARGET := route
else ifeq ($(ECO_NAME),eco2)
ECO_PATCHES := eco/desc_drop.patch eco/reset_assert_test.patch eco/reset_gate_rtl.patch
ECO_BASE := build/eco1/5_5_close
ECO_BASE_TARGET := eco1-close
else
$(error ECO_NAME $(ECO_NAME) is neither eco1 nor eco2)
endif
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/rem_$(ECO_NAME).toml
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

ECO_ENV = $(subst REM_BUILD=$(ROOT)/$(BUILD),REM_BUILD=$(ROOT)/$(ECO_BUILD),$(FLOW_ENV))
eco_stage = $(ECO_ENV) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(ECO_BUILD)/logs/$(1).log flow/$(2).tcl

.PHONY: eco-src eco-synth eco-import eco-final eco-signoff eco1-close \
        $(ECO_BUILD)/design.json $(ECO_BUILD)/fix.v $(ECO_BUILD)/7_0_edits.tcl $(ECO_BUILD)/7_1_apply_place.odb \
        $(ECO_BUILD)/7_1_apply.odb $(ECO_BUILD)/5_5_close.odb $(ECO_BUILD)/5_6_leakage.odb $(ECO_BUILD)/5_7_close.odb \
        $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds

# Patched copy of the sources, the patches in order; a patch that no
# longer applies exactly stops the build.
ECO_SOURCES := design.json $(wildcard rtl/*.sv) $(wildcard model/*.sv) $(wildcard tb/*.sv) $(wildcard sim/*.sv) \
  $(wildcard tests/four_state/*)

$(ECO_BUILD)/design.json:
	$(call stage,$@,$(ECO_PATCHES) $(ECO_SOURCES) flow/eco_design.py,$(ECO_NAME),\
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) $(ECO_BUILD)/logs && cp -r design.json rtl model tb sim tests $(ECO_SRC)/ && \
	  : > $(ECO_BUILD)/patch.log && \
	  for patch in $(ECO_PATCHES); do \
	    patch --batch --fuzz=0 -p1 -d $(ECO_SRC) < $$patch >> $(ECO_BUILD)/patch.log 2>&1 || \
	      { cat $(ECO_BUILD)/patch.log; echo "eco: $$patch no longer applies"; exit 1; }; \
	  done && \
	  $(PYTHON_EXE) flow/eco_design.py $(ECO_SRC) $@)

eco-src: $(ECO_BUILD)/design.json

eco-synth: eco-src
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

ifeq ($(ECO_NAME),eco1)
# Hand-written correction of the read path, synthesized alone; the
# import checks it against the patched netlist
ECO_FIX_RTL ?= eco/desc_drop_fix.sv
ECO_FIX_MAP ?= eco/desc_drop_fix.map
ECO_FIX_TOP ?= rem_eco1_fix

$(ECO_BUILD)/fix.v: eco-src stack
	$(call stage,$@,$(ECO_FIX_RTL) flow/eco_fix.tcl $(PLATFORM_COPY)/.inputs.sha256,$(ECO_FIX_TOP),\
	  ECO_FIX_RTL=$(ECO_FIX_RTL) ECO_FIX_TOP=$(ECO_FIX_TOP) ECO_FIX_NETLIST=$@ PLATFORM_DIR=$(PLATFORM_COPY) \
	  $(YOSYS) -c flow/eco_fix.tcl > $(ECO_BUILD)/logs/eco_fix.log 2>&1 || { tail -5 $(ECO_BUILD)/logs/eco_fix.log; exit 1; })

# Import of the changed logic, as an edit script for the next session,
# and the patched netlist with the base's register names, which sign-off
# takes as the ECO's synthesized netlist
$(ECO_BUILD)/7_0_edits.tcl: eco-synth $(ECO_BASE_TARGET) $(ECO_BUILD)/fix.v
	$(call stage,$@,$(ECO_BASE).odb $(BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/fix.v $(ECO_FIX_MAP) flow/eco_import.py flow/eco_netlist.py $(PLATFORM_COPY)/.inputs.sha256,$(FLOW_SETTINGS),\
	  mkdir -p $(ECO_BUILD)/reports && \
	  ECO_BASE_DB=$(ECO_BASE).odb ECO_BASE_NETLIST=$(BUILD)/1_synth.v ECO_NETLIST=$(ECO_BUILD)/1_synth.v \
	  ECO_FIX_NETLIST=$(ECO_BUILD)/fix.v ECO_FIX_MAP=$(ECO_FIX_MAP) \
	  ECO_RENAMED_NETLIST=$(ECO_BUILD)/1_synth_renamed.v \
	  ECO_EDITS=$@ ECO_REPORT=$(ECO_BUILD)/reports/eco_import.rpt PLATFORM_DIR=$(ROOT)/$(PLATFORM_COPY) \
	  $(OPENROAD) -no_init -python -exit flow/eco_import.py > $(ECO_BUILD)/logs/eco_import.log 2>&1 || \
	  { tail -5 $(ECO_BUILD)/logs/eco_import.log; exit 1; })
else
# The closed database of eco1, which eco2 starts from
eco1-close:
	$(MAKE) --no-print-directory build/eco1/5_5_close.odb ECO_NAME=eco1

# The handshake outputs gated by their reset synchronizer, as an edit
# script, and the patched netlist with the database's numbered registers
$(ECO_BUILD)/7_0_edits.tcl: eco-synth $(ECO_BASE_TARGET)
	$(call stage,$@,$(ECO_BASE).odb $(ECO_BUILD)/1_synth.v build/eco1/1_synth_renamed.v flow/eco_reset_gate.py flow/eco_netlist.py $(PLATFORM_COPY)/.inputs.sha256,$(FLOW_SETTINGS),\
	  mkdir -p $(ECO_BUILD)/reports && \
	  ECO_BASE_DB=$(ECO_BASE).odb ECO_NETLIST=$(ECO_BUILD)/1_synth.v ECO_PREVIOUS_NETLIST=build/eco1/1_synth_renamed.v \
	  ECO_RENAMED_NETLIST=$(ECO_BUILD)/1_synth_renamed.v \
	  ECO_EDITS=$@ ECO_REPORT=$(ECO_BUILD)/reports/eco_import.rpt \
	  $(OPENROAD) -no_init -python -exit flow/eco_reset_gate.py > $(ECO_BUILD)/logs/eco_import.log 2>&1 || \
	  { tail -5 $(ECO_BUILD)/logs/eco_import.log; exit 1; })
endif

eco-import: $(ECO_BUILD)/7_0_edits.tcl

$(ECO_BUILD)/7_1_apply_place.odb: $(ECO_BUILD)/7_0_edits.tcl
	$(call stage,$@,$< $(ECO_BASE).odb $(ECO_BASE).spef flow/eco_apply.tcl flow/eco_common.tcl flow/hold_cells.tcl $(COMMON_TCL),$(FLOW_SETTINGS),\
	  ECO_BASE=$(ROOT)/$(ECO_BASE) ECO_EDITS=$(ROOT)/$< ECO_OUT=7_1_apply_place.odb $(call eco_stage,eco_apply,eco_apply))

$(ECO_BUILD)/7_1_apply.odb: $(ECO_BUILD)/7_1_apply_place.odb
	$(call stage,$@,$< flow/route_changed.sh flow/eco_route.tcl $(COMMON_TCL),$(FLOW_SETTINGS),\
	  $(ECO_ENV) OPENROAD=$(OPENROAD) bash -c 'set -o pipefail; source flow/route_changed.sh; \
	    route_changed 7_1_apply_place.odb 7_1_apply.odb eco_apply_route')

$(ECO_BUILD)/5_5_close.odb: $(ECO_BUILD)/7_1_apply.odb
	$(call stage,$@,$< $(CLOSE_INPUTS) $(COMMON_TCL),$(FLOW_SETTINGS) $(CLOSE_ROUNDS),\
	  CLOSE_IN=7_1_apply CLOSE_ROUNDS=$(CLOSE_ROUNDS) OPENROAD=$(OPENROAD) $(ECO_ENV) flow/close.sh)

# Leakage recovery and the closing check again, as on the base
$(ECO_BUILD)/5_6_leakage.odb: $(ECO_BUILD)/5_5_close.odb
	$(call stage,$@,$< $(ECO_BUILD)/5_5_close.spef $(LEAKAGE_INPUTS) $(COMMON_TCL),$(FLOW_SETTINGS),\
	  LEAKAGE_IN=5_5_close $(call eco_stage,leakage,leakage))

$(ECO_BUILD)/5_7_close.odb: $(ECO_BUILD)/5_6_leakage.odb
	$(call stage,$@,$< $(CLOSE_INPUTS) $(COMMON_TCL),$(FLOW_SETTINGS) $(CLOSE_ROUNDS),\
	  CLOSE_IN=5_6_leakage CLOSE_OUT_STEM=5_7_close CLOSE_ROUNDS=$(CLOSE_ROUNDS) OPENROAD=$(OPENROAD) $(ECO_ENV) flow/close.sh)

# The ECO routes only changed nets: where the route of changed nets fell
# back to a route of the whole block (flow/route_changed.sh, after six
# tries with DRT-1231), the ECO stops here.
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/5_7_close.odb
	$(call stage,$@,$< flow/final.tcl flow/rvt_libs.tcl $(COMMON_TCL),$(FLOW_SETTINGS),\
	  { ! ls $(ECO_BUILD)/logs/*_all.log 2>/dev/null || { echo "eco: the whole block was routed"; exit 1; }; } && \
	  FINAL_IN=5_7_close $(call eco_stage,final,final))

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb
	$(call stage,$@,$< $(PLATFORM_COPY)/.inputs.sha256,$(FLOW_SETTINGS),$(call gds_stream,$(ECO_BUILD)))

eco-final: $(ECO_BUILD)/6_final.gds

# Sign-off of the ECO and the own checks on its database, in the folders
# of the ECO build; the ECO's database is taken as it stands.
ECO_TAKEN := -o $(ECO_BUILD)/6_final.odb -o $(ECO_BUILD)/6_final.gds
ECO_CHECKS := eco-views-checks eco-four-state eco-scan-shift eco-gds-layers eco-strap-share eco-slvt-share \
  eco-clock-report eco-idle-power
ECO_LAYOUT := LAYOUT_OUT=$(ECO_BUILD)/layout_checks

.PHONY: $(ECO_CHECKS)

eco-views-checks:
	$(MAKE) --no-print-directory views-checks $(ECO_TAKEN) VIEWS_DIR=$(ECO_BUILD)/views \
	  VIEWS_DATABASE=$(ECO_BUILD)/6_final.odb VIEWS_GDS=$(ECO_BUILD)/6_final.gds VIEWS_CHECKS=$(ECO_BUILD)/views_checks

eco-four-state:
	@$(call four_state_run,$(ECO_SRC),$(ECO_BUILD)/four_state)

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(ECO_TAKEN) SCAN_DATABASE=$(ECO_BUILD)/6_final.odb SCAN_SHIFT_OUT=$(ECO_BUILD)/scan_shift

eco-gds-layers:
	$(MAKE) --no-print-directory gds-layers $(ECO_TAKEN) DB=$(ECO_BUILD)/6_final.gds $(ECO_LAYOUT)

eco-strap-share eco-slvt-share eco-clock-report: eco-%:
	$(MAKE) --no-print-directory $* $(ECO_TAKEN) DB=$(ECO_BUILD)/6_final.odb $(ECO_LAYOUT)

eco-idle-power:
	$(MAKE) --no-print-directory idle-power CONFIG=$(ECO_CONFIG) POWER_CHECK=$(ECO_BUILD)/power_check

# The [frozen] exceptions of the ECO's configuration, written from its
# import report (generated, committed)
ECO_FROZEN := signoff/rem_$(ECO_NAME).frozen.toml
ECO_FROZEN_SOURCE ?= $(ECO_BUILD)/reports/eco_import.rpt

.PHONY: eco-frozen
eco-frozen: $(ECO_BUILD)/7_0_edits.tcl
	$(PYTHON_EXE) flow/eco_frozen.py $(ECO_BUILD)/reports/eco_import.rpt $(ECO_FROZEN) "$(ECO_FROZEN_SOURCE)"

# The routed ECO database drawn without fill, the cells that its start
# lacks marked
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/6_final.odb
	$(OPENROAD) -no_init -python -exit flow/picture.py $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/routed.png $(ECO_BASE).odb $(ECO_BUILD)/reports/eco_import.rpt.names

# eco2's tests on release 1.2: the sources of eco1 with eco2's test patch
# and without its RTL patch. The bench must fail reset_assert and pass
# every other run, and the four-state check must find a handshake output
# not low at the assertion of its reset.
ECO2_ON_RELEASE := build/eco2_on_release

.PHONY: eco2-test-on-release
eco2-test-on-release:
	rm -rf $(ECO2_ON_RELEASE) && mkdir -p $(ECO2_ON_RELEASE)/src
	cp -r design.json rtl model tb sim tests signoff $(ECO2_ON_RELEASE)/src/
	for patch in eco/desc_drop.patch eco/reset_assert_test.patch; do \
	  patch -s --batch --fuzz=0 -p1 -d $(ECO2_ON_RELEASE)/src < $$patch; \
	done
	cd $(ECO2_ON_RELEASE)/src && { $(SIGNOFF) run signoff/rem.toml --only design,bench -j $(NUM_CORES) --out ../bench > ../bench.log 2>&1 || true; }
	$(PYTHON_EXE) -c 'import json, sys; \
	  items = {i["name"]: i.get("status") for i in json.load(open(sys.argv[1]))["checks"]["bench"]["items"] if i["name"].startswith("run/")}; \
	  failed = sorted(name for name, status in items.items() if status != "pass"); \
	  print("eco2-test-on-release: bench runs failed:", " ".join(failed) or "none"); \
	  sys.exit(0 if failed == ["run/test=reset_assert"] else 1)' $(ECO2_ON_RELEASE)/bench/report.json
	status=0; ( $(call four_state_run,$(ECO2_ON_RELEASE)/src,$(ECO2_ON_RELEASE)/four_state) ) || status=$$?; \
	  test $$status -ne 0 && grep -q 'handshake samples not low in reset' $(ECO2_ON_RELEASE)/four_state/run.log
	@echo "eco2-test-on-release: reset_assert and the four-state check fail on release 1.2"
