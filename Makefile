# WDEC build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 6
BUILD := $(shell mkdir -p build && readlink -f build)
CELLS ?= $(BUILD)/cells
DONT_USE ?= $(CELLS)/dont_use.txt

# RTL of each level, as its design file lists it; RTL_FILES on the command line replaces both lists
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
LANE_RTL := $(or $(RTL_FILES),$(call design_files,wdec_lane))
TOP_RTL := $(or $(RTL_FILES),$(call design_files,wdec_top))
ifeq ($(and $(LANE_RTL),$(TOP_RTL)),)
$(error designs/wdec_lane.json or designs/wdec_top.json lists no RTL files)
endif

# Platform files, from the flow's own list
LIBERTY_SS := $(shell echo 'source flow/platform.tcl; puts [corner_libs SS]' | tclsh)
SRAM_LIB := $(shell echo 'source flow/platform.tcl; puts $$sram_lib' | tclsh)
ifeq ($(LIBERTY_SS),)
$(error flow/platform.tcl gives no Liberty files; is FLOW_HOME set?)
endif

include tools/tools.mk

LANE := $(BUILD)/wdec_lane
TOP := $(BUILD)/wdec_top
LANE_VIEWS := $(LANE)/views/wdec_lane.lef $(foreach corner,SS TT FF,$(LANE)/views/wdec_lane_$(corner).lib)
FLOW_COMMON := flow/common.tcl flow/platform.tcl $(DONT_USE)

.PHONY: all synth place views equiv check-floorplan images sim ci-flow ci-equiv ci-floorplan clean \
	lane-synth lane-place lane-views lane-equiv lane-check lane-image \
	top-synth top-place top-equiv top-check top-image

all: place views check-floorplan images
synth: lane-synth top-synth
place: lane-place top-place
views: lane-views
equiv: lane-equiv top-equiv
check-floorplan: lane-check top-check
images: lane-image top-image

# Approved cells
$(CELLS)/dont_use.txt: scripts/cell_list.py
	python3 scripts/cell_list.py $(CELLS)

# Stages of one level: level, short name, blocks, their Liberty, their Liberty again as a
# prerequisite, their LEF, clocks, RTL
define level_rules
$(BUILD)/$(1)/synth/$(1).v: $(8) constraints/$(1)_func.sdc tools/synth.tcl flow/platform.tcl $$(DONT_USE) $(5)
	$$(call synthesize,$(1),$(BUILD)/$(1)/synth,$(3),$(4),$(8))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/synth/$(1).v flow/$(2)_floorplan.tcl flow/$(1).tcl constraints/$(1)_func.sdc $$(FLOW_COMMON) $(6)
	$$(call run_stage,$(1),$(2)_floorplan.tcl,$$<,$(4),$(6))

$(BUILD)/$(1)/2_scan_insert.odb: $(BUILD)/$(1)/1_floorplan.odb flow/scan_insert.tcl
	$$(call run_stage,$(1),scan_insert.tcl,,$(4))

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/2_scan_insert.odb flow/$(2)_pdn.tcl
	$$(call run_stage,$(1),$(2)_pdn.tcl,,$(4))

$(BUILD)/$(1)/4_gplace.odb: $(BUILD)/$(1)/3_pdn.odb flow/global_place.tcl
	$$(call run_stage,$(1),global_place.tcl,,$(4))

$(BUILD)/$(1)/5_scan_stitch.odb: $(BUILD)/$(1)/4_gplace.odb flow/scan_stitch.tcl
	$$(call run_stage,$(1),scan_stitch.tcl,,$(4))

$(BUILD)/$(1)/6_place.odb: $(BUILD)/$(1)/5_scan_stitch.odb flow/place.tcl
	$$(call run_stage,$(1),place.tcl,,$(4))

$(BUILD)/$(1)/reports/floorplan.json: $(BUILD)/$(1)/6_place.odb flow/report_floorplan.tcl
	$$(call run_session,$(1),report_floorplan.tcl,report_floorplan,$(4))

$(BUILD)/$(1)/images/$(1).png: $(BUILD)/$(1)/6_place.odb flow/image.tcl
	mkdir -p $$(@D)
	env FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) BLOCK_LEFS="$(6)" QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/image.tcl 2>&1 | tee $(BUILD)/$(1)/logs/image.log
	test -s $$@

$(2)-synth: $(BUILD)/$(1)/synth/$(1).v
$(2)-place: $(BUILD)/$(1)/6_place.odb
$(2)-image: $(BUILD)/$(1)/images/$(1).png
$(2)-check: $(BUILD)/$(1)/reports/floorplan.json
	python3 scripts/check_floorplan.py $$< flow/$(1).tcl signoff/$(1).limits.toml
$(2)-equiv: $(BUILD)/$(1)/6_place.odb
	$$(call check_equivalence,$(1),$(BUILD)/$(1)/equiv,$(BUILD)/$(1)/6_place.v,$(BUILD)/$(1)/synth,$(3),$(7),$(8))
endef

$(eval $(call level_rules,wdec_lane,lane,,,,,clk,$(LANE_RTL)))
$(eval $(call level_rules,wdec_top,top,wdec_lane,$(LANE)/views/wdec_lane_SS.lib,$(LANE)/views/wdec_lane_SS.lib,$(LANE)/views/wdec_lane.lef,clk pclk,$(TOP_RTL)))

# Lane abstract: LEF and one Liberty view a corner, each from a session of its own
lane-views: $(LANE_VIEWS)
$(LANE)/views/wdec_lane.lef: $(LANE)/6_place.odb flow/write_views.tcl
	mkdir -p $(@D)
	$(call run_session,wdec_lane,write_views.tcl,views_lef,,VIEW=lef)
$(LANE)/views/wdec_lane_%.lib: $(LANE)/6_place.odb flow/write_views.tcl constraints/wdec_lane_func.sdc
	mkdir -p $(@D)
	$(call run_session,wdec_lane,write_views.tcl,views_$*,,VIEW=$*)

# Testbench on the RTL, one test at a time
TEST ?= workload
SEED ?= 1
sim: $(BUILD)/sim/files.f
	$(call simulate,$<,wdec_tb,$(TEST),$(SEED))
$(BUILD)/sim/files.f: designs/wdec_top.json $(TOP_RTL)
	mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + sys.argv[2:] + design["bench"]["files"]))' \
	    designs/wdec_top.json $(wildcard tb/models/*.sv) > $@

# Pieces of continuous integration
ci-flow: lane-place
ci-equiv: lane-equiv
ci-floorplan: lane-check
	python3 scripts/test_check_floorplan.py

clean:
	rm -rf $(LANE) $(TOP)
