DESIGN    := txdsp
BUILD     := build/$(DESIGN)
THREADS   ?= 8
PYTHON    ?= python3
PYTHON_EXE ?= $(PYTHON)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth floorplan place ci-flow check-floorplan check-sdc kit clean FORCE

all: place

# RTL
# design.json names the sources once it exists; until then every file in rtl/ is read.
json_list = $(shell $(PYTHON) -c 'import json; print(" ".join(str(x) for x in (json.load(open("design.json")).get("$(1)") or [])))')
ifneq ($(wildcard design.json),)
RTL_FILES    ?= $(call json_list,files)
RTL_INCLUDES ?= $(call json_list,inc)
else
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
RTL_INCLUDES ?=
endif
RTL_PARAMS ?=
export RTL_FILES RTL_INCLUDES RTL_PARAMS

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACROS       := fakeram_256x128 fakeram7_256x32 fakeram7_64x28
KIT_CORNERS  := SS FF TT
KIT_GROUPS   := SEQ_%_nldm_220123.lib INVBUF_%_nldm_220122.lib.gz SIMPLE_%_nldm_211120.lib.gz \
                AO_%_nldm_211120.lib.gz OA_%_nldm_211120.lib.gz
KIT_LIBS     := $(foreach corner,$(KIT_CORNERS),$(foreach flavor,LVT SLVT RVT,$(foreach group,$(KIT_GROUPS),\
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(flavor)_$(corner),$(group)))))
KIT_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavor,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

kit: $(BUILD)/kit/.done

# The kit's Liberty is unpacked into the build folder at run time and never committed.
$(BUILD)/kit/.done:
	@mkdir -p $(BUILD)/kit/lib $(BUILD)/kit/lef
	@for lib in $(KIT_LIBS); do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) gunzip -c $$lib > $(BUILD)/kit/lib/$$name ;; *) cp $$lib $(BUILD)/kit/lib/$$name ;; esac; \
	done
	@cp $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(BUILD)/kit/lib/
	@cp $(KIT_LEFS) $(BUILD)/kit/lef/
	@touch $@

# Every timing session reads the sequential files from copies whose clock gates carry no test-
# enable condition (flow/lib/gate_condition.awk), as sign-off reads them.
KIT_TIMING_LIBS := $(foreach corner,$(KIT_CORNERS),$(foreach flavor,LVT SLVT RVT,\
                     $(BUILD)/kit/timing/asap7sc7p5t_SEQ_$(flavor)_$(corner)_nldm_220123.lib))

$(BUILD)/kit/timing/%.lib: flow/lib/gate_condition.awk | $(BUILD)/kit/.done
	@mkdir -p $(@D)
	awk -f flow/lib/gate_condition.awk $(BUILD)/kit/lib/$*.lib > $@.tmp
	mv $@.tmp $@

# STAMPS
# A stage reruns only when the hash of its inputs changes. The stamp is rewritten only then,
# so a file that was touched but not changed reruns nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# The build stages read only the functional constraints. The test-mode ones are read by the
# checks and the ECO's second round.
SDC_FUNC  := constraints/txdsp_func.sdc
SDC_FILES := $(SDC_FUNC) constraints/txdsp_shift.sdc

# SYNTHESIS
SYNTH_INPUTS := $(RTL_FILES) $(wildcard design.json) flow/txdsp/setup.tcl flow/stages/synth.tcl \
                flow/txdsp/clock_gate_map.v flow/lib/synth_summary.py

synth: $(BUILD)/1_synth.v

$(BUILD)/stamps/synth.sha: FORCE | $(BUILD)/kit/.done
	$(call stamp,$(RTL_FILES) / $(RTL_INCLUDES) / $(RTL_PARAMS),$(SYNTH_INPUTS))

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.sha
	@mkdir -p $(BUILD)/logs
	yosys -q -l $(BUILD)/logs/1_synth.log -c flow/stages/synth.tcl
	mv $@.tmp $@
	$(PYTHON) flow/lib/synth_summary.py $(BUILD)/reports/1_synth_stat.json | tee $(BUILD)/reports/1_synth_summary.txt

# FLOORPLAN
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/txdsp/setup.tcl flow/lib/kit.tcl flow/lib/gate_condition.awk flow/stages/floorplan.tcl \
                    flow/txdsp/floorplan.tcl flow/txdsp/pdn.tcl

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/stamps/floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,,$(FLOORPLAN_INPUTS))

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan.sha
	$(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/stages/floorplan.tcl

# PLACEMENT
PLACE_INPUTS := $(BUILD)/2_floorplan.odb flow/txdsp/setup.tcl flow/lib/kit.tcl flow/lib/gate_condition.awk flow/lib/report.tcl $(SDC_FUNC) \
                flow/stages/place.tcl flow/stages/scan_swap.tcl flow/stages/scan_stitch.tcl flow/lib/layout_image.py

place: $(BUILD)/3_place.odb

$(BUILD)/stamps/place.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,,$(PLACE_INPUTS))

$(BUILD)/3_place.odb: $(BUILD)/stamps/place.sha
	$(OPENROAD) -log $(BUILD)/logs/3_place.log flow/stages/place.tcl
	$(PYTHON_EXE) flow/lib/layout_image.py $(BUILD)/3_place.def $(BUILD)/reports/3_place.png

# CHECKS
# The checks read the placed database as it stands and build nothing. A missing database fails.
CHECK_DB ?= $(BUILD)/3_place.odb

define check_floorplan
	CHECK_DB=$(CHECK_DB) FLOORPLAN_DB=$(BUILD)/2_floorplan.odb \
	  $(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl
endef

define check_sdc
	for mode in func shift; do \
	  SDC_MODE=$$mode CHECK_DB=$(CHECK_DB) \
	    $(OPENROAD) -log $(BUILD)/logs/check_sdc_$$mode.log flow/stages/check_sdc.tcl || exit 1; \
	done
endef

check-floorplan: | $(KIT_TIMING_LIBS)
	$(check_floorplan)

check-sdc: | $(KIT_TIMING_LIBS)
	$(check_sdc)

ci-flow: place
	$(check_floorplan)
	$(check_sdc)

# OWN CHECKS
# These cover what signoff does not measure: unknown control outputs after reset, the scan shift
# through every chain and the SLVT share.
CHECK_DB ?= $(BUILD)/3_place.odb
.PHONY: check-xprop check-scan check-vt

check-xprop:
	scripts/check_xprop.sh

check-scan:
	$(PYTHON) scripts/check_scan.py --db $(CHECK_DB)

check-vt:
	$(PYTHON) scripts/check_vt.py $(CHECK_DB)

# CONTINUOUS INTEGRATION
# The function checks run beside the flow. Once the block is placed, the floorplan and constraint
# checks run beside the early sign-off, since all three only read the placed database. The flow
# keeps THREADS, because a placement at another thread count need not repeat the main build's.
.PHONY: ci ci-function ci-early ci-placed-floorplan ci-placed-sdc ci-placed-signoff
ci:
	$(MAKE) -j4 ci-function ci-early

ci-function:
	scripts/check_xprop.sh
	signoff run signoff/txdsp.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-early: ci-placed-floorplan ci-placed-sdc ci-placed-signoff

ci-placed-floorplan: place
	$(MAKE) THREADS=2 check-floorplan

ci-placed-sdc: place
	$(MAKE) THREADS=2 check-sdc

# At -j 8 the early run's six timing sessions (two modes, three corners) start together.
ci-placed-signoff: place
	signoff run signoff/txdsp.toml -j 8 --early $(BUILD)/3_place.odb --out build/signoff/ci-early

clean:
	rm -rf $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/*.def

include flow/backend.mk
include flow/checks.mk
include flow/views.mk
