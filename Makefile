# Caminha-REM build

# ---------------------------------------------------------------------------
# Implementation flow: stack, synthesis, floorplan, power grid, placement
# ---------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys
NUM_CORES ?= 8

BUILD ?= build/rem
PLATFORM_COPY := build/platform/asap7_m7

# RTL file list, from design.json when it exists
RTL_FILES ?= $(if $(wildcard design.json),$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),rtl/rem_pkg.sv $(filter-out rtl/rem_pkg.sv,$(wildcard rtl/*.sv)))

# The platform sets DONT_USE_CELLS with '=', so the flops without a scan
# twin (DFFHQx4) can only be added on the command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_ENV := \
  REM_ROOT=$(ROOT) \
  REM_BUILD=$(ROOT)/$(BUILD) \
  PLATFORM_DIR=$(ROOT)/$(PLATFORM_COPY) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  TMPDIR=/tmp

ORFS := TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(ROOT)/$(BUILD)/orfs \
  REM_ROOT=$(ROOT) \
  REM_PLATFORM_DIR=$(ROOT)/$(PLATFORM_COPY) \
  REM_RTL_FILES="$(abspath $(RTL_FILES))" \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

ORFS_RESULTS := $(BUILD)/orfs/results/asap7/rem/base

# A stage runs only when the hash of its inputs' content and settings
# differs from the one recorded beside its output.
# The command runs in a subshell: bash -e does not stop on a failure
# inside an && list, and an old output would then be stamped anew.
# $(call stage,OUTPUT,INPUT FILES,SETTINGS,COMMAND)
define stage
	@mkdir -p $(BUILD)/logs
	@hash=$$( { sha256sum $(2) | cut -c1-64; echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ "$$hash" = "$$(cat $(1).sha256 2>/dev/null)" ]; then \
	  echo "$(1) is up to date"; \
	else \
	  rm -f $(1).sha256; \
	  ( $(4) ); \
	  test -f $(1); \
	  echo "$$hash" > $(1).sha256; \
	fi
endef

FLOW_SETTINGS := $(FLOW_HOME) $(NUM_CORES) $(DONT_USE_CELLS)
COMMON_TCL := flow/setup.tcl constraints/rem_flow.sdc constraints/rem_common.tcl $(PLATFORM_COPY)/.inputs.sha256

openroad_stage = $(FLOW_ENV) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(BUILD)/logs/$(1).log flow/$(1).tcl
# $(call openroad_stage_as,LOG,SCRIPT)
openroad_stage_as = $(FLOW_ENV) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(BUILD)/logs/$(1).log flow/$(2).tcl

.PHONY: stack synth floorplan pdn place cts route leakage final ir ci-flow check-floorplan

stack:
	tclsh flow/stack.tcl $(PLATFORM_COPY)

synth: stack
	$(call stage,$(BUILD)/1_synth.odb,$(RTL_FILES) flow/config.mk flow/synth.tcl constraints/rem_flow.sdc constraints/rem_common.tcl $(PLATFORM_COPY)/.inputs.sha256,$(FLOW_SETTINGS) $(RTL_FILES),\
	  $(ORFS) clean_synth && $(ORFS) synth && cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v && cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/1_synth.odb)

$(BUILD)/2_1_floorplan.odb: synth
	$(call stage,$@,$(BUILD)/1_synth.odb flow/floorplan.tcl $(COMMON_TCL),$(FLOW_SETTINGS),$(call openroad_stage,floorplan))

$(BUILD)/2_2_tapcell.odb: $(BUILD)/2_1_floorplan.odb
	$(call stage,$@,$< flow/tapcell.tcl $(COMMON_TCL),$(FLOW_SETTINGS),$(call openroad_stage,tapcell))

$(BUILD)/2_3_scan.odb: $(BUILD)/2_2_tapcell.odb
	$(call stage,$@,$< flow/scan_swap.tcl $(COMMON_TCL),$(FLOW_SETTINGS),$(call openroad_stage,scan_swap))

floorplan: $(BUILD)/2_3_scan.odb

$(BUILD)/2_4_pdn.odb: $(BUILD)/2_3_scan.odb
	$(call stage,$@,$< flow/pdn.tcl $(COMMON_TCL),$(FLOW_SETTINGS),$(call openroad_stage,pdn))

pdn: $(BUILD)/2_4_pdn.odb

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_4_pdn.odb
	$(call stage,$@,$< flow/global_place.tcl $(COMMON_TCL),$(FLOW_SETTINGS),$(call openroad_stage,global_place))

$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/3_1_global_place.odb
	$(call stage,$@,$< flow/scan_stitch.tcl $(COMMON_TCL),$(FLOW_SETTINGS),$(call openroad_stage,scan_stitch))

$(BUILD)/3_3_detail_place.odb: $(BUILD)/3_2_scan_stitch.odb
	$(call stage,$@,$< flow/detail_place.tcl flow/port_buffers.tcl $(COMMON_TCL),$(FLOW_SETTINGS),$(call openroad_stage,detail_place))

place: $(BUILD)/3_3_detail_place.odb

$(BUILD)/4_1_cts.odb: $(BUILD)/3_3_detail_place.odb
	$(call stage,$@,$< flow/cts.tcl $(COMMON_TCL),$(FLOW_SETTINGS),$(call openroad_stage,cts))

$(BUILD)/4_2_balance.odb: $(BUILD)/4_1_cts.odb
	$(call stage,$@,$< flow/cts_balance.tcl flow/clock_balance.tcl $(COMMON_TCL),$(FLOW_SETTINGS),$(call openroad_stage,cts_balance))

$(BUILD)/4_3_cts_repair.odb: $(BUILD)/4_2_balance.odb
	$(call stage,$@,$< flow/cts_repair.tcl flow/hold_cells.tcl flow/scan_reorder.tcl $(COMMON_TCL),$(FLOW_SETTINGS),$(call openroad_stage,cts_repair))

cts: $(BUILD)/4_3_cts_repair.odb

$(BUILD)/5_1_global_route.odb: $(BUILD)/4_3_cts_repair.odb
	$(call stage,$@,$< flow/global_route.tcl $(COMMON_TCL),$(FLOW_SETTINGS),$(call openroad_stage,global_route))

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_global_route.odb
	$(call stage,$@,$< flow/detail_route.tcl $(COMMON_TCL),$(FLOW_SETTINGS),$(call openroad_stage,detail_route))

$(BUILD)/5_2_route.spef: $(BUILD)/5_2_route.odb
	$(call stage,$@,$< flow/extract.tcl $(COMMON_TCL),$(FLOW_SETTINGS),EXTRACT_STEM=5_2_route $(call openroad_stage_as,route_extract,extract))

# Hold repair after routing; ECO_HOLD=0 leaves hold to sign-off.
ECO_HOLD ?= 1

$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.spef
	$(call stage,$@,$< $(BUILD)/5_2_route.odb flow/eco.sh flow/route_changed.sh flow/clock_balance.tcl flow/eco.tcl flow/eco_common.tcl flow/eco_route.tcl flow/extract.tcl flow/hold_cells.tcl $(COMMON_TCL),$(FLOW_SETTINGS) $(ECO_HOLD),\
	  ECO_HOLD=$(ECO_HOLD) OPENROAD=$(OPENROAD) $(FLOW_ENV) flow/eco.sh)

$(BUILD)/5_3_eco.spef: $(BUILD)/5_3_eco.odb
	$(call stage,$@,$< flow/extract.tcl $(COMMON_TCL),$(FLOW_SETTINGS),EXTRACT_STEM=5_3_eco $(call openroad_stage_as,vt_extract,extract))

# Setup misses left after the ECO, by threshold-voltage swaps in place
$(BUILD)/5_4_vt_swap.odb: $(BUILD)/5_3_eco.spef
	$(call stage,$@,$< $(BUILD)/5_3_eco.odb flow/vt_swap.tcl flow/vt_cells.tcl constraints/rem_func.sdc $(COMMON_TCL),$(FLOW_SETTINGS),$(call openroad_stage,vt_swap))

# Closing check: the routed database timed on its extraction with the
# sign-off constraints, both modes, at SS, TT and FF. What misses hold
# +5 ps or setup 0 is repaired and its changed nets routed, for at most
# CLOSE_ROUNDS rounds; a miss left after them fails the build.
CLOSE_ROUNDS ?= 3
CLOSE_INPUTS := flow/close.sh flow/close.tcl flow/route_changed.sh flow/eco_route.tcl flow/eco_common.tcl \
  flow/vt_cells.tcl flow/rvt_libs.tcl flow/extract.tcl flow/hold_cells.tcl constraints/rem_func.sdc constraints/rem_shift.sdc

$(BUILD)/5_5_close.odb: $(BUILD)/5_4_vt_swap.odb
	$(call stage,$@,$< $(CLOSE_INPUTS) $(COMMON_TCL),$(FLOW_SETTINGS) $(CLOSE_ROUNDS),\
	  CLOSE_ROUNDS=$(CLOSE_ROUNDS) OPENROAD=$(OPENROAD) $(FLOW_ENV) flow/close.sh)

route: $(BUILD)/5_5_close.odb

# Leakage recovery on the closed database by threshold-voltage swaps in
# place, and the closing check again on the result. The ECOs start from
# 5_5_close, before the recovery, and recover their own databases.
LEAKAGE_INPUTS := flow/leakage.tcl flow/rvt_libs.tcl flow/vt_cells.tcl constraints/rem_func.sdc

$(BUILD)/5_6_leakage.odb: $(BUILD)/5_5_close.odb
	$(call stage,$@,$< $(BUILD)/5_5_close.spef $(LEAKAGE_INPUTS) $(COMMON_TCL),$(FLOW_SETTINGS),\
	  LEAKAGE_IN=5_5_close $(call openroad_stage,leakage))

$(BUILD)/5_7_close.odb: $(BUILD)/5_6_leakage.odb
	$(call stage,$@,$< $(CLOSE_INPUTS) $(COMMON_TCL),$(FLOW_SETTINGS) $(CLOSE_ROUNDS),\
	  CLOSE_IN=5_6_leakage CLOSE_OUT_STEM=5_7_close CLOSE_ROUNDS=$(CLOSE_ROUNDS) OPENROAD=$(OPENROAD) $(FLOW_ENV) flow/close.sh)

leakage: $(BUILD)/5_7_close.odb

# The stage's closing test must stop swaps that cost setup: with the guard
# of the swaps at -1000 ps nothing is given back. The closed database is
# taken as it stands and never rebuilt from here.
LEAKAGE_FAULT := build/leakage_fault
LEAKAGE_FAULT_DB ?= $(BUILD)/5_5_close

.PHONY: leakage-fault
leakage-fault:
	test -f $(LEAKAGE_FAULT_DB).odb && test -f $(LEAKAGE_FAULT_DB).spef
	rm -rf $(LEAKAGE_FAULT) && mkdir -p $(LEAKAGE_FAULT)/reports $(LEAKAGE_FAULT)/logs
	cp $(LEAKAGE_FAULT_DB).odb $(LEAKAGE_FAULT)/5_5_close.odb
	cp $(LEAKAGE_FAULT_DB).spef $(LEAKAGE_FAULT)/5_5_close.spef
	status=0; LEAKAGE_GUARD=-1000 LEAKAGE_IN=5_5_close \
	  $(subst REM_BUILD=$(ROOT)/$(BUILD),REM_BUILD=$(ROOT)/$(LEAKAGE_FAULT),$(FLOW_ENV)) $(OPENROAD) -exit -no_init \
	  -threads $(NUM_CORES) -log $(LEAKAGE_FAULT)/logs/leakage.log flow/leakage.tcl > $(LEAKAGE_FAULT)/logs/leakage.out 2>&1 \
	  || status=$$?; \
	  test $$status -ne 0 && grep -q 'leakage: the swaps cost setup' $(LEAKAGE_FAULT)/logs/leakage.out && \
	  test ! -f $(LEAKAGE_FAULT)/5_6_leakage.odb
	@echo "leakage-fault: the stage stops when its swaps cost setup"

$(BUILD)/6_final.odb: $(BUILD)/5_7_close.odb
	$(call stage,$@,$< flow/final.tcl flow/rvt_libs.tcl $(COMMON_TCL),$(FLOW_SETTINGS),FINAL_IN=5_7_close $(call openroad_stage,final))

# GDS: the routed DEF merged with the cells' layouts. The fakeram
# macros have no layout and stay empty cells, as sign-off expects.
# Placement blockages are left out of the stream, because the platform's
# technology file would write them to a layer that the kit lacks.
GDS_LEFS := $(addprefix $(PLATFORM_COPY)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram7_128x64.lef)
GDS_CELLS := $(addprefix $(ROOT)/$(PLATFORM_COPY)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds \
  asap7sc7p5t_28_R_220121a.gds)

# $(call gds_stream,FOLDER) streams FOLDER/6_final.def to FOLDER/6_final.gds
gds_stream = \
  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_COPY)/KLayout/asap7.lyt \
    --output $(1)/klayout.lyt --lef-files $(abspath $(GDS_LEFS)) --reference-dir $(1) && \
  sed -i 's\#<produce-placement-blockages>true\#<produce-placement-blockages>false\#' $(1)/klayout.lyt && \
  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rem_top -rd in_def=$(ROOT)/$(1)/6_final.def \
    -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(ROOT)/$(1)/6_final.gds \
    -rd tech_file=$(ROOT)/$(1)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
    > $(1)/logs/gds.log 2>&1

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(call stage,$@,$< $(PLATFORM_COPY)/.inputs.sha256,$(FLOW_SETTINGS),$(call gds_stream,$(BUILD)))

final: $(BUILD)/6_final.gds

# Layout and clock tree pictures of the final database (runs/routed.png
# is a copy of the layout picture)
PICTURE_ODB ?= $(BUILD)/6_final.odb

.PHONY: picture clock-picture
picture: $(PICTURE_ODB)
	$(OPENROAD) -no_init -python -exit flow/picture.py $(PICTURE_ODB) $(BUILD)/routed.png

clock-picture: $(PICTURE_ODB)
	$(OPENROAD) -no_init -python -exit flow/clock_picture.py $(PICTURE_ODB) $(BUILD)/clock_tree.png

# Static IR drop at the planned feed points, before routing
$(BUILD)/reports/ir.rpt: $(BUILD)/3_3_detail_place.odb
	$(call stage,$@,$< $(BUILD)/power_sources.toml flow/ir.tcl constraints/rem_func.sdc constraints/rem_common.tcl $(PLATFORM_COPY)/.inputs.sha256,$(FLOW_SETTINGS),$(call openroad_stage,ir))

ir: $(BUILD)/reports/ir.rpt

# The stage targets are files whose rules always run their hash test, so
# they are forced like phony targets.
.PHONY: $(BUILD)/2_1_floorplan.odb $(BUILD)/2_2_tapcell.odb $(BUILD)/2_3_scan.odb \
        $(BUILD)/2_4_pdn.odb $(BUILD)/3_1_global_place.odb $(BUILD)/3_2_scan_stitch.odb \
        $(BUILD)/3_3_detail_place.odb $(BUILD)/4_1_cts.odb $(BUILD)/4_2_balance.odb $(BUILD)/4_3_cts_repair.odb \
        $(BUILD)/5_1_global_route.odb \
        $(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef $(BUILD)/5_3_eco.odb \
        $(BUILD)/5_3_eco.spef $(BUILD)/5_4_vt_swap.odb $(BUILD)/5_5_close.odb \
        $(BUILD)/5_6_leakage.odb $(BUILD)/5_7_close.odb \
        $(BUILD)/6_final.odb $(BUILD)/6_final.gds \
        $(BUILD)/reports/ir.rpt

check-floorplan: place
	$(FLOW_ENV) CHECK_DATABASE=$(BUILD)/3_3_detail_place.odb CHECK_LEGAL=1 \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(BUILD)/logs/check_floorplan.log \
	  flow/check_floorplan.tcl

ci-flow: $(BUILD)/3_2_scan_stitch.odb
	for sdc in constraints/rem_flow.sdc constraints/rem_func.sdc constraints/rem_shift.sdc; do \
	  $(FLOW_ENV) CHECK_DATABASE=$(BUILD)/3_2_scan_stitch.odb CHECK_SDC=$$sdc \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(BUILD)/logs/check_flow_$$(basename $$sdc .sdc).log \
	    flow/check_flow.tcl; \
	done
	$(FLOW_ENV) CHECK_DATABASE=$(BUILD)/3_2_scan_stitch.odb \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(BUILD)/logs/check_floorplan.log \
	  flow/check_floorplan.tcl
	$(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(BUILD)/3_2_scan_stitch.odb \
	  SCAN_SHIFT_OUT=build/scan_shift/ci

# ---------------------------------------------------------------------------
# Verification and sign-off
# ---------------------------------------------------------------------------

SIGNOFF ?= signoff
CONFIG := signoff/rem.toml
CI_OUT := build/ci

.PHONY: ci ci-function ci-eco-function ci-early bench bench-other-positions signoff base-signoff eco-signoff

# Bench, lock and design description, as CI runs them
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# The bench on a copy of the project at the other POSITIONS value, outside sign-off
OTHER_POSITIONS_DIR := build/other-positions
bench-other-positions:
	rm -rf $(OTHER_POSITIONS_DIR) && mkdir -p $(OTHER_POSITIONS_DIR)
	cp -r design.json signoff rtl sim tb model doc flow constraints $(OTHER_POSITIONS_DIR)/
	sed -i -E 's/(localparam int POSITIONS = )4;/\18;/; t; s/(localparam int POSITIONS = )8;/\14;/' $(OTHER_POSITIONS_DIR)/rtl/rem_pkg.sv
	! cmp -s rtl/rem_pkg.sv $(OTHER_POSITIONS_DIR)/rtl/rem_pkg.sv
	cd $(OTHER_POSITIONS_DIR) && $(SIGNOFF) run signoff/rem.toml --only design,bench --out out | tee bench.log
	grep -q '^PASS  bench' $(OTHER_POSITIONS_DIR)/bench.log

ci-function:
	mkdir -p $(CI_OUT)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(CI_OUT)/function | tee $(CI_OUT)/function.log
	grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' $(CI_OUT)/function.log

ci-early: ci-flow
	mkdir -p $(CI_OUT)
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/3_2_scan_stitch.odb --out $(CI_OUT)/early | tee $(CI_OUT)/early.log
	grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' $(CI_OUT)/early.log

# An ECO's bench, coverage and mutants on its patched copy (ECO_NAME)
ci-eco-function: eco-src
	mkdir -p $(CI_OUT)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(CI_OUT)/$(ECO_NAME)_function \
	  | tee $(CI_OUT)/$(ECO_NAME)_function.log
	grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' $(CI_OUT)/$(ECO_NAME)_function.log

ci:
	mkdir -p $(CI_OUT)
	$(PYTHON_EXE) flow/ci_steps.py --parallel "$(MAKE) --no-print-directory ci-function" "$(MAKE) --no-print-directory ci-early" \
	  "$(MAKE) --no-print-directory ci-eco-function" "$(MAKE) --no-print-directory ci-eco-function ECO_NAME=eco2"

# Full sign-off: the base flow to its closed database, then side by side
# the base's leakage recovery and GDS, followed by its sign-off, hand-off
# views and own checks, and the two ECOs (flow/eco.mk), eco1 on the
# base's closed database and eco2 on eco1's. Both ECOs are signed off and
# checked once both are built, so that no ECO route runs beside two
# sign-offs (memory). Each step runs to its end and the last line counts
# them all; signoff/pending lists what is open.
# A sign-off step passes on SIGNOFF PASS alone: the command also exits 0
# on SIGNOFF OPEN, which the count took as a pass (runs record
# 24_release_1_2).
OWN_CHECKS := views-checks four-state scan-shift gds-layers strap-share slvt-share clock-report idle-power
# $(call signoff_step,CONFIG,NAME)
signoff_step = "$(SIGNOFF) run $(1) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/$(2) > build/signoff/$(2).log 2>&1 \
  && grep -q '^SIGNOFF PASS' build/signoff/$(2).log"
# $(call base_steps[,STEP]) and $(call eco_steps,NAME[,STEP]): sign-off
# and own checks of the base or an ECO, each started once step STEP of
# the list has passed
base_steps = $(if $(1),--after $(1)) $(call signoff_step,$(CONFIG),rem) \
  $(foreach check,$(OWN_CHECKS),$(if $(1),--after $(1)) "$(MAKE) --no-print-directory $(check) > build/signoff/$(check).log 2>&1")
BASE_STEPS = $(call base_steps)
eco_steps = $(if $(2),--after $(2)) $(call signoff_step,signoff/rem_$(1).toml,rem_$(1)) \
  $(foreach check,$(ECO_CHECKS),$(if $(2),--after $(2)) \
    "$(MAKE) --no-print-directory $(check) ECO_NAME=$(1) > build/signoff/$(1)-$(check:eco-%=%).log 2>&1")
ECO_STEPS = $(call eco_steps,$(ECO_NAME))
# Steps of make signoff by number: 1 the base's GDS, 2 to 10 its checks,
# 11 and 12 the ECO builds, then the ECOs' checks
BUILD_STEPS := "$(MAKE) --no-print-directory final > build/signoff/base-build.log 2>&1" \
  $(call base_steps,1) \
  "$(MAKE) --no-print-directory eco-final > build/signoff/eco1-build.log 2>&1" \
  --after $(words 1 1 $(OWN_CHECKS) 1) \
  "$(MAKE) --no-print-directory eco-final ECO_NAME=eco2 > build/signoff/eco2-build.log 2>&1"

signoff:
	$(MAKE) --no-print-directory route
	mkdir -p build/signoff
	$(PYTHON_EXE) flow/ci_steps.py --parallel $(BUILD_STEPS) \
	  $(call eco_steps,eco1,$(words 1 1 $(OWN_CHECKS) 1 1)) $(call eco_steps,eco2,$(words 1 1 $(OWN_CHECKS) 1 1)) \
	  | tee build/signoff/summary.log

# The base alone, and one ECO alone (ECO_NAME) on the database that it
# starts from
base-signoff:
	$(MAKE) --no-print-directory final
	mkdir -p build/signoff
	$(PYTHON_EXE) flow/ci_steps.py --parallel $(BASE_STEPS) | tee build/signoff/base_summary.log

eco-signoff:
	$(MAKE) --no-print-directory eco-final
	mkdir -p build/signoff
	$(PYTHON_EXE) flow/ci_steps.py --parallel $(ECO_STEPS) | tee build/signoff/eco_summary.log

# Own checks and hand-off views
include tests/four_state/four_state.mk
include tests/scan_shift/scan_shift.mk
include tests/layout/layout.mk
include tests/power/power.mk
include tests/views/views.mk
include flow/views.mk
include flow/power_sources.mk
include flow/eco.mk
