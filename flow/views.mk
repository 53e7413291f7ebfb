.PHONY: views check-model

# HAND-OFF VIEWS
# The views come from the database that sign-off judges. Every timing session loads one corner
# of one mode, so that a fast view never takes the slow corner's clock to output.
VIEWS_SOURCE ?= $(BUILD)/6_final.odb
VIEWS_DIR    ?= $(BUILD)/views
VIEW_SCENES  := func_SS func_TT func_FF shift_SS shift_TT shift_FF
VIEW_MODELS  := func_SS func_TT func_FF shift_SS shift_FF

VIEWS_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
VIEWS_STA      := sta -no_init -no_splash -threads 1 -exit
VIEWS_ENV       = VIEWS_DIR=$(VIEWS_DIR) VIEWS_SOURCE=$(VIEWS_SOURCE)
SCENE_ENV       = VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*))
VIEWS_COMMON   := flow/txdsp/setup.tcl flow/stages/views_common.tcl

PHYSICAL_VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v .pg.v .spef) $(VIEWS_DIR)/reports/physical.tsv
VIEW_SDCS      := $(foreach scene,$(VIEW_SCENES),$(VIEWS_DIR)/$(DESIGN)_$(scene).sdc)
VIEW_LIBS      := $(foreach scene,$(VIEW_MODELS),$(VIEWS_DIR)/$(DESIGN)_$(scene).lib)
VIEW_READBACKS := $(foreach scene,$(VIEW_SCENES),$(VIEWS_DIR)/reports/$(scene)_readback.tsv)
VIEWS_SEQ_LIBS := $(KIT_TIMING_LIBS)

views: $(PHYSICAL_VIEWS) $(VIEW_SDCS) $(VIEW_READBACKS) $(VIEW_LIBS)

# CLOCK GATES
# The timing sessions read the kit's sequential files without the clock gates' test-enable
# condition, as every timing session of the flow does (flow/lib/gate_condition.awk). The condition
# moves the clock arrivals behind the gates in test mode: on F1 at SS, hold -92.3 ps with it and
# -51.5 ps without, removal -40.9 and -54.1 ps.

# PHYSICAL VIEWS
# LEF abstract, netlists with and without the physical-only cells, and the parasitics.
$(VIEWS_DIR)/stamps/physical.sha: FORCE
	$(call stamp,,$(VIEWS_SOURCE) $(VIEWS_COMMON) flow/stages/views_physical.tcl)

$(PHYSICAL_VIEWS) &: $(VIEWS_DIR)/stamps/physical.sha
	@mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_ENV) $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/physical.log flow/stages/views_physical.tcl

# CONSTRAINTS
# Each mode and corner is timed with the project's SDC on the database, and written out with
# its port budgets as numbers. A plain timer on the netlist and parasitics must then read the
# written file to the same slacks.
$(VIEWS_DIR)/stamps/constraints_%.sha: $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_SEQ_LIBS) FORCE
	$(call stamp,$*,$(VIEWS_SOURCE) $(VIEWS_DIR)/stamps/physical.sha $(VIEWS_SEQ_LIBS) $(SDC_FILES) \
	  /opt/signoff/sdc.tcl $(VIEWS_COMMON) flow/stages/views_constraints.tcl)

# Each session also writes the source slacks and the input slews beside the SDC, which stands for
# them all in the rules below.
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/stamps/constraints_%.sha
	@mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_ENV) $(SCENE_ENV) $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/constraints_$*.log \
	  flow/stages/views_constraints.tcl

$(VIEWS_DIR)/reports/%_readback.tsv: $(VIEWS_DIR)/$(DESIGN)_%.sdc $(VIEWS_COMMON) flow/stages/views_check_sdc.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_ENV) $(SCENE_ENV) $(VIEWS_STA) flow/stages/views_check_sdc.tcl 2>&1 \
	  | tee $(VIEWS_DIR)/logs/check_sdc_$*.log

# TIMING MODELS
# A model is written only from constraints that read back to the source slacks. Each comes with
# an early file of the same cell for hold (read_liberty -min), written beside it.
$(VIEWS_DIR)/stamps/model_%.sha: $(VIEWS_DIR)/reports/%_readback.tsv FORCE
	$(call stamp,$*,$(VIEWS_DIR)/$(DESIGN)_$*.sdc $(VIEWS_DIR)/work/$*_slews.tcl \
	  $(VIEWS_DIR)/stamps/physical.sha $(VIEWS_SEQ_LIBS) $(VIEWS_COMMON) flow/stages/views_model.tcl)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/stamps/model_%.sha
	@mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_ENV) $(SCENE_ENV) $(VIEWS_STA) flow/stages/views_model.tcl 2>&1 \
	  | tee $(VIEWS_DIR)/logs/model_$*.log

# MODEL CHECK
# Every model is timed in a top of its own against the flat block's port slacks at its corner,
# and the target fails at the end if any differs by more than compare_model.tcl allows.
check-model: $(VIEW_LIBS) $(VIEW_READBACKS)
	@mkdir -p $(VIEWS_DIR)/logs
	@failed=""; \
	for scene in $(VIEW_MODELS); do \
	  $(VIEWS_ENV) VIEWS_MODE=$${scene%_*} VIEWS_CORNER=$${scene#*_} $(VIEWS_STA) scripts/compare_model.tcl 2>&1 \
	    | tee $(VIEWS_DIR)/logs/compare_$$scene.log || failed="$$failed $$scene"; \
	done; \
	if [ -n "$$failed" ]; then echo "make check-model: failed:$$failed"; exit 1; fi
