.PHONY: cts route eco final power-sources signoff

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT    := build/signoff/$(DESIGN)
SIGNOFF_FLAGS  ?= -j 8
STAGE_LIBS     := flow/txdsp/setup.tcl flow/lib/kit.tcl flow/lib/gate_condition.awk flow/lib/corners.tcl flow/lib/report.tcl $(SDC_FUNC)

# Every stage after synthesis reads the timing copies of the kit's sequential files.
$(addprefix $(BUILD)/stamps/,floorplan.sha place.sha tree.sha cts.sha route.sha fill.sha final.sha \
  eco_func_slow.sha eco_func_fast.sha eco_shift_slow.sha eco_shift_fast.sha eco_route.sha): | $(KIT_TIMING_LIBS)

# CLOCK TREE
# The tree is saved before timing repair, so that balancing and repair can run again alone.
TREE_INPUTS := $(BUILD)/3_place.odb $(STAGE_LIBS) flow/stages/cts.tcl flow/txdsp/clock.tcl
CTS_INPUTS  := $(BUILD)/4_1_tree.odb $(STAGE_LIBS) flow/stages/cts_repair.tcl flow/txdsp/clock_macros.tcl \
               flow/txdsp/clock_balance.tcl \
               flow/stages/hold.tcl flow/stages/cts_finish.tcl constraints/txdsp_shift.sdc

cts: $(BUILD)/4_cts.odb

$(BUILD)/stamps/tree.sha: $(BUILD)/3_place.odb FORCE
	$(call stamp,,$(TREE_INPUTS))

$(BUILD)/4_1_tree.odb: $(BUILD)/stamps/tree.sha
	$(OPENROAD) -log $(BUILD)/logs/4_1_tree.log flow/stages/cts.tcl

$(BUILD)/stamps/cts.sha: $(BUILD)/4_1_tree.odb FORCE
	$(call stamp,,$(CTS_INPUTS))

# Setup first with both corners, then hold in each mode and corner alone, then setup again.
HOLD_ROUNDS := func:fast func:slow shift:fast shift:slow

$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts.sha
	$(OPENROAD) -log $(BUILD)/logs/4_2_setup.log flow/stages/cts_repair.tcl
	cp $(BUILD)/4_2_setup.odb $(BUILD)/4_3_hold.odb
	for round in $(HOLD_ROUNDS); do \
	  HOLD_STAGE=tree HOLD_MODE=$${round%:*} HOLD_CORNER=$${round#*:} HOLD_SOURCE=$(BUILD)/4_3_hold.odb \
	    HOLD_TARGET=$(BUILD)/4_3_hold.odb $(OPENROAD) -log $(BUILD)/logs/4_3_hold_$${round%:*}_$${round#*:}.log \
	    flow/stages/hold.tcl || exit 1; \
	done
	$(OPENROAD) -log $(BUILD)/logs/4_cts.log flow/stages/cts_finish.tcl

# ROUTING
# Global route with setup and functional hold repair at both corners, then test-mode hold in each
# corner alone on the global-route estimates, then detailed route.
ROUTE_INPUTS := $(BUILD)/4_cts.odb $(STAGE_LIBS) flow/stages/route.tcl flow/stages/hold.tcl \
                flow/stages/droute.tcl constraints/txdsp_shift.sdc
GRT_HOLD_ROUNDS := shift:fast shift:slow

route: $(BUILD)/5_route.odb

$(BUILD)/stamps/route.sha: $(BUILD)/4_cts.odb FORCE
	$(call stamp,,$(ROUTE_INPUTS))

$(BUILD)/5_2_route.odb: $(BUILD)/stamps/route.sha
	$(OPENROAD) -log $(BUILD)/logs/5_1_grt.log flow/stages/route.tcl
	cp $(BUILD)/5_1_grt.odb $(BUILD)/5_1_2_grt_hold.odb
	for round in $(GRT_HOLD_ROUNDS); do \
	  HOLD_STAGE=grt HOLD_MODE=$${round%:*} HOLD_CORNER=$${round#*:} HOLD_SOURCE=$(BUILD)/5_1_2_grt_hold.odb \
	    HOLD_TARGET=$(BUILD)/5_1_2_grt_hold.odb $(OPENROAD) -log $(BUILD)/logs/5_1_2_hold_$${round%:*}_$${round#*:}.log \
	    flow/stages/hold.tcl || exit 1; \
	done
	ROUTE_SOURCE=$(BUILD)/5_1_2_grt_hold.odb $(OPENROAD) -log $(BUILD)/logs/5_2_route.log flow/stages/droute.tcl

# FILL
FILL_INPUTS := $(BUILD)/5_2_route.odb $(STAGE_LIBS) flow/stages/fill.tcl flow/txdsp/fill.tcl

$(BUILD)/stamps/fill.sha: $(BUILD)/5_2_route.odb FORCE
	$(call stamp,,$(FILL_INPUTS))

$(BUILD)/5_route.odb: $(BUILD)/stamps/fill.sha
	$(OPENROAD) -log $(BUILD)/logs/5_fill.log flow/stages/fill.tcl

# FINAL VIEWS
# The views are written from the ECO route's database. The GDS and the picture follow the DEF.
FINAL_SOURCE := $(BUILD)/5_5_eco.odb
FINAL_INPUTS := $(FINAL_SOURCE) $(STAGE_LIBS) flow/stages/finish.tcl flow/lib/stream_gds.py \
                flow/lib/layout_image.py

final: $(BUILD)/6_final.gds

$(BUILD)/stamps/final.sha: $(FINAL_SOURCE) FORCE
	$(call stamp,,$(FINAL_INPUTS))

$(BUILD)/6_final.gds: $(BUILD)/stamps/final.sha
	FINAL_SOURCE=$(FINAL_SOURCE) $(OPENROAD) -log $(BUILD)/logs/6_final.log flow/stages/finish.tcl
	$(PYTHON_EXE) flow/lib/stream_gds.py $(BUILD)/6_final.def $(BUILD)/6_final.gds $(DESIGN) \
	  | tee $(BUILD)/logs/6_stream.log
	$(PYTHON_EXE) flow/lib/layout_image.py $(BUILD)/6_final.def $(BUILD)/reports/6_final.png

# ECO
# Four rounds on the routed database, each in one mode at one corner: setup and hold in the
# functional mode, then hold and removal in test mode. A round that finds nothing to repair passes
# its database on unchanged. If any round changed a net, the route stage routes only the nets
# without wires, in a scratch session that holds every other net's wires as fixed shapes, and
# carries the new wires back; with none, it passes its source on too.
ECO_INPUTS := $(STAGE_LIBS) flow/stages/eco.tcl flow/txdsp/fill.tcl
ECO_FUNC   := $(ECO_INPUTS) flow/txdsp/eco_func.tcl
ECO_SHIFT  := $(ECO_INPUTS) constraints/txdsp_shift.sdc flow/txdsp/eco_shift.tcl

eco: $(BUILD)/5_5_eco.odb

$(BUILD)/stamps/eco_func_slow.sha: $(BUILD)/5_route.odb FORCE
	$(call stamp,,$(BUILD)/5_route.odb $(ECO_FUNC))

$(BUILD)/5_3_1_eco_func_slow.odb: $(BUILD)/stamps/eco_func_slow.sha
	ECO_MODE=func ECO_CORNER=slow ECO_SOURCE=$(BUILD)/5_route.odb ECO_TARGET=$@ \
	  $(OPENROAD) -log $(BUILD)/logs/5_3_1_eco_func_slow.log flow/stages/eco.tcl

$(BUILD)/stamps/eco_func_fast.sha: $(BUILD)/5_3_1_eco_func_slow.odb FORCE
	$(call stamp,,$(BUILD)/5_3_1_eco_func_slow.odb $(ECO_FUNC))

$(BUILD)/5_3_2_eco_func_fast.odb: $(BUILD)/stamps/eco_func_fast.sha
	ECO_MODE=func ECO_CORNER=fast ECO_SOURCE=$(BUILD)/5_3_1_eco_func_slow.odb ECO_TARGET=$@ \
	  $(OPENROAD) -log $(BUILD)/logs/5_3_2_eco_func_fast.log flow/stages/eco.tcl

$(BUILD)/stamps/eco_shift_slow.sha: $(BUILD)/5_3_2_eco_func_fast.odb FORCE
	$(call stamp,,$(BUILD)/5_3_2_eco_func_fast.odb $(ECO_SHIFT))

$(BUILD)/5_4_1_eco_shift_slow.odb: $(BUILD)/stamps/eco_shift_slow.sha
	ECO_MODE=shift ECO_CORNER=slow ECO_SOURCE=$(BUILD)/5_3_2_eco_func_fast.odb ECO_TARGET=$@ \
	  $(OPENROAD) -log $(BUILD)/logs/5_4_1_eco_shift_slow.log flow/stages/eco.tcl

$(BUILD)/stamps/eco_shift_fast.sha: $(BUILD)/5_4_1_eco_shift_slow.odb FORCE
	$(call stamp,,$(BUILD)/5_4_1_eco_shift_slow.odb $(ECO_SHIFT))

$(BUILD)/5_4_2_eco_shift_fast.odb: $(BUILD)/stamps/eco_shift_fast.sha
	ECO_MODE=shift ECO_CORNER=fast ECO_SOURCE=$(BUILD)/5_4_1_eco_shift_slow.odb ECO_TARGET=$@ \
	  $(OPENROAD) -log $(BUILD)/logs/5_4_2_eco_shift_fast.log flow/stages/eco.tcl

$(BUILD)/stamps/eco_route.sha: $(BUILD)/5_4_2_eco_shift_fast.odb FORCE
	$(call stamp,,$(BUILD)/5_4_2_eco_shift_fast.odb $(STAGE_LIBS) flow/stages/eco_route.tcl flow/txdsp/fill.tcl)

$(BUILD)/5_5_eco.odb: $(BUILD)/stamps/eco_route.sha
	ECO_SOURCE=$(BUILD)/5_4_2_eco_shift_fast.odb ECO_TARGET=$@ \
	  $(OPENROAD) -log $(BUILD)/logs/5_5_eco.log flow/stages/eco_route.tcl

# POWER SOURCES
# The feed points follow the grid, which is drawn with the floorplan.
power-sources: $(BUILD)/2_floorplan.odb
	SOURCE_DB=$(BUILD)/2_floorplan.odb SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) \
	  $(OPENROAD) -log $(BUILD)/logs/power_sources.log flow/lib/power_sources.tcl

# SIGN-OFF
# Every own check and the sign-off run are made even when one of them fails, and the target fails
# at the end if any did. The floorplan and constraint checks read the placed database, the others
# the final one.
signoff: $(BUILD)/6_final.gds power-sources
	@failed=""; \
	for check in check-floorplan check-sdc check-xprop; do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	for check in check-scan check-vt check-clocks check-gray; do \
	  $(MAKE) $$check CHECK_DB=$(BUILD)/6_final.odb || failed="$$failed $$check"; \
	done; \
	$(PYTHON) scripts/report_clock_layers.py $(BUILD)/6_final.def || failed="$$failed clock-layers"; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
