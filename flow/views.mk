# Hand-off views

VIEWS_DIR ?= $(BUILD)/views
VIEWS_DATABASE ?= $(BUILD)/6_final.odb
VIEWS_GDS ?= $(BUILD)/6_final.gds

VIEWS_CORNERS := slow fast
VIEWS_MODES := func shift
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/rem_top_func_$(corner).lib)
VIEWS_MIN_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/rem_top_func_$(corner)_min.lib)
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/rem_top_$(corner).spef)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/rem_top_$(mode).sdc)
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/,rem_top.gds rem_top.lef rem_top.v rem_top_pg.v) \
  $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_LIBS) $(VIEWS_MIN_LIBS)

VIEWS_INPUTS := $(VIEWS_DATABASE) $(PLATFORM_COPY)/.inputs.sha256
VIEWS_CONSTRAINTS := constraints/rem_common.tcl /opt/signoff/sdc.tcl

# $(call views_session,LOG,SCRIPT,VARIABLES)
views_session = $(FLOW_ENV) VIEWS_DATABASE=$(abspath $(VIEWS_DATABASE)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) $(3) \
  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(VIEWS_DIR)/logs/$(1).log flow/$(2).tcl

# The view files run their hash test every time, as the flow stages do,
# so that a changed script or constraint rebuilds them.
.PHONY: views $(VIEWS_DIR)/rem_top.lef $(VIEWS_LIBS) $(VIEWS_SDCS)

views: $(VIEWS_FILES)
	for file in $(VIEWS_FILES); do \
	  test -s $$file || { echo "$$file is missing or empty"; exit 1; }; \
	done
	@echo "views in $(VIEWS_DIR)"

$(VIEWS_DIR)/rem_top.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Abstract and netlists
$(VIEWS_DIR)/rem_top.lef: $(VIEWS_DATABASE)
	@mkdir -p $(VIEWS_DIR)/logs
	$(call stage,$@,$(VIEWS_INPUTS) flow/views.tcl,$(FLOW_SETTINGS),$(call views_session,abstract,views))

$(VIEWS_DIR)/rem_top.v $(VIEWS_DIR)/rem_top_pg.v: $(VIEWS_DIR)/rem_top.lef ;

# Parasitics and timing models, late and early, one session a corner
$(VIEWS_LIBS): $(VIEWS_DIR)/rem_top_func_%.lib: $(VIEWS_DATABASE)
	@mkdir -p $(VIEWS_DIR)/logs
	$(call stage,$@,$(VIEWS_INPUTS) flow/views_corner.tcl flow/views_model.sdc constraints/rem_func.sdc $(VIEWS_CONSTRAINTS),$(FLOW_SETTINGS) $*,$(call views_session,corner_$*,views_corner,VIEWS_CORNER=$*))

$(VIEWS_SPEFS): $(VIEWS_DIR)/rem_top_%.spef: $(VIEWS_DIR)/rem_top_func_%.lib ;
$(VIEWS_MIN_LIBS): $(VIEWS_DIR)/rem_top_func_%_min.lib: $(VIEWS_DIR)/rem_top_func_%.lib ;

# Constraints by mode, flattened
$(VIEWS_SDCS): $(VIEWS_DIR)/rem_top_%.sdc: $(VIEWS_DATABASE) $(VIEWS_SPEFS)
	@mkdir -p $(VIEWS_DIR)/logs
	$(call stage,$@,$(VIEWS_INPUTS) $(VIEWS_SPEFS) flow/views_sdc.tcl flow/setup.tcl constraints/rem_$*.sdc $(VIEWS_CONSTRAINTS),$(FLOW_SETTINGS) $*,$(call views_session,sdc_$*,views_sdc,VIEWS_MODE=$*))
