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

# Platform files of the GDS merge, the technology LEF first
MERGE_TECH := $(shell echo 'source flow/platform.tcl; puts $$layer_tech' | tclsh)
MERGE_LEFS := $(shell echo 'source flow/platform.tcl; puts "$$tech_lef $$cell_lefs $$sram_lef"' | tclsh)
MERGE_CELL_GDS := $(shell echo 'source flow/platform.tcl; puts $$cell_gds' | tclsh)
MERGE_BLACK_BOXES := $(shell echo 'source flow/platform.tcl; puts $$sram_master' | tclsh)
PYTHON_EXE ?= python3

include tools/tools.mk

LANE := $(BUILD)/wdec_lane
TOP := $(BUILD)/wdec_top
CORNERS := SS TT FF
LANE_VIEWS := $(LANE)/views/wdec_lane.lef $(foreach corner,$(CORNERS),$(LANE)/views/wdec_lane_$(corner).lib)
SIGNOFF_CORES ?= 4
SIGNOFF_ARGS ?=

# Content stamps of the sources, kept with the lane. A stamp is rewritten only when its file's content
# changes, so a stage is redone when what it reads changes, not when a file is merely saved again.
STAMPS := $(LANE)/stamps
stamp = $(patsubst %,$(STAMPS)/%.sha256,$(1))
$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@
FORCE:

FLOW_COMMON := $(call stamp,flow/common.tcl flow/platform.tcl $(STAGE_HOOK) $(REPAIR_HOOK) $(DONT_USE))

.PHONY: all synth place route final gds views equiv check-floorplan images sim signoff signoff-release ci-flow ci-equiv ci-floorplan clean \
	lane-synth lane-place lane-route lane-gds lane-views lane-equiv lane-check lane-image lane-signoff \
	top-synth top-place top-route top-gds top-views top-equiv top-check top-image top-signoff

all: gds views check-floorplan images
synth: lane-synth top-synth
place: lane-place top-place
route: lane-route top-route
gds: lane-gds top-gds
views: lane-views top-views top8-views
equiv: lane-equiv top-equiv
check-floorplan: lane-check top-check
images: lane-image top-image top8-image

# Approved cells
$(CELLS)/dont_use.txt: $(call stamp,scripts/cell_list.py)
	python3 scripts/cell_list.py $(CELLS)

# GDS of a level from its final DEF: level, DEF, GDS, LEF and GDS of hardened blocks, and optionally the
# level's folder. The SRAMs have no layout and stay black boxes.
define merge_gds
$(PYTHON_EXE) flow/merge_gds.py --tech $(MERGE_TECH) --def $(2) --top $(1) --lef $(MERGE_LEFS) $(4) \
    --gds $(MERGE_CELL_GDS) $(5) --black-box $(MERGE_BLACK_BOXES) --out $(3) 2>&1 | tee $(or $(6),$(BUILD)/$(1))/logs/merge_gds.log
endef

# Stages of one level: level, short name, blocks, their Liberty, stamps of their views, their LEF,
# clocks, RTL, their GDS, and optionally the short name of its floorplan and grid scripts. A level is
# rebuilt when the content of a block's views changes.
define level_rules
$(BUILD)/$(1)/synth/$(1).v: $(call stamp,$(8) constraints/$(1)_func.sdc tools/synth.tcl flow/platform.tcl $(DONT_USE)) $(5)
	$$(call synthesize,$(1),$(BUILD)/$(1)/synth,$(3),$(4),$(8))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/synth/$(1).v $(call stamp,flow/$(or $(10),$(2))_floorplan.tcl flow/$(1).tcl constraints/$(1)_func.sdc $(6)) $$(FLOW_COMMON)
	$$(call run_stage,$(1),$(or $(10),$(2))_floorplan.tcl,$$<,$(4),$(6))

$(BUILD)/$(1)/2_scan_insert.odb: $(BUILD)/$(1)/1_floorplan.odb $(call stamp,flow/scan_insert.tcl)
	$$(call run_stage,$(1),scan_insert.tcl,,$(4))

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/2_scan_insert.odb $(call stamp,flow/$(or $(10),$(2))_pdn.tcl)
	$$(call run_stage,$(1),$(or $(10),$(2))_pdn.tcl,,$(4))

$(BUILD)/$(1)/4_gplace.odb: $(BUILD)/$(1)/3_pdn.odb $(call stamp,flow/global_place.tcl)
	$$(call run_stage,$(1),global_place.tcl,,$(4))

$(BUILD)/$(1)/5_scan_stitch.odb: $(BUILD)/$(1)/4_gplace.odb $(call stamp,flow/scan_stitch.tcl)
	$$(call run_stage,$(1),scan_stitch.tcl,,$(4))

$(BUILD)/$(1)/6_place.odb: $(BUILD)/$(1)/5_scan_stitch.odb $(call stamp,flow/place.tcl)
	$$(call run_stage,$(1),place.tcl,,$(4))

$(BUILD)/$(1)/7_cts.odb: $(BUILD)/$(1)/6_place.odb $(call stamp,flow/clock_tree.tcl) $(5)
	$$(call run_stage,$(1),clock_tree.tcl,,$(4))

$(BUILD)/$(1)/8_route.odb: $(BUILD)/$(1)/7_cts.odb $(call stamp,flow/route.tcl)
	$$(call run_stage,$(1),route.tcl,,$(4))

$(BUILD)/$(1)/9_eco.odb: $(BUILD)/$(1)/8_route.odb $(call stamp,flow/eco.tcl flow/eco_cells.tcl)
	$$(call run_stage,$(1),eco.tcl,,$(4))

$(BUILD)/$(1)/final/$(1).def: $(BUILD)/$(1)/9_eco.odb $(call stamp,flow/finish.tcl)
	$$(call run_stage,$(1),finish.tcl,,$(4))

$(BUILD)/$(1)/reports/floorplan.json: $(BUILD)/$(1)/6_place.odb $(call stamp,flow/report_floorplan.tcl)
	$$(call run_session,$(1),report_floorplan.tcl,report_floorplan,$(4))

$(2)-synth: $(BUILD)/$(1)/synth/$(1).v
$(2)-place: $(BUILD)/$(1)/6_place.odb
$(2)-route: $(BUILD)/$(1)/final/$(1).def
$(2)-check: $(BUILD)/$(1)/reports/floorplan.json
	python3 scripts/check_floorplan.py $$< flow/$(1).tcl signoff/$(1).limits.toml
$(2)-equiv: $(BUILD)/$(1)/6_place.odb
	$$(call check_equivalence,$(1),$(BUILD)/$(1)/equiv,$(BUILD)/$(1)/6_place.v,$(BUILD)/$(1)/synth,$(3),$(7),$(8))
$(2)-signoff: $(BUILD)/$(1)/final/$(1).gds $(2)-views
	signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(1) 2>&1 | tee $(BUILD)/signoff/$(1).log
endef

# Hand-off of one level from its final DEF: level, short name, folder, blocks, their Liberty, stamps of
# their views, their LEF, their GDS
define handoff_rules
$(3)/final/$(1).gds: $(3)/final/$(1).def $(call stamp,flow/merge_gds.py) $(8)
	$$(call merge_gds,$(1),$$<,$$@,$(7),$(8),$(3))

$(3)/images/$(1).png: $(3)/final/$(1).def $(call stamp,flow/image.tcl)
	mkdir -p $$(@D)
	env FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) LEVEL_DIR=$(3) BLOCK_LEFS="$(7)" QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/image.tcl 2>&1 | tee $(3)/logs/image.log
	test -s $$@

# Hand-off views: LEF and one Liberty view a corner, each from a session of its own on the final
# layout, and copies of the GDS, netlist and parasitics
$(3)/views/$(1).lef: $(3)/final/$(1).def $(call stamp,flow/write_views.tcl)
	mkdir -p $$(@D)
	$$(call run_session,$(1),write_views.tcl,views_lef,$(5),VIEW=lef,$(3))
$(3)/views/$(1)_%.lib: $(3)/final/$(1).def $(call stamp,flow/write_views.tcl constraints/$(1)_func.sdc) $(6)
	mkdir -p $$(@D)
	$$(call run_session,$(1),write_views.tcl,views_$$*,$(5),VIEW=$$*,$(3))
$(3)/views/$(1)_%.spef: $(3)/final/$(1).def
	mkdir -p $$(@D)
	cp $(3)/final/$(1)_$$*.spef $$@
# Constraints of one mode as read on the final layout, with the port budgets' reference pins written
# out, then read alone on the level's views
$(3)/views/$(1)_%.sdc: $(3)/final/$(1).def $(3)/views/$(1).v $(3)/views/$(1)_SS.spef \
    $(call stamp,flow/write_sdc.tcl constraints/$(1)_%.sdc scripts/sdc_view.tcl scripts/sdc_view.py) $(6)
	mkdir -p $$(@D)
	$$(call run_session,$(1),write_sdc.tcl,views_$$*,$(5),MODE=$$* MODE_SDC=$(CURDIR)/constraints/$(1)_$$*.sdc,$(3))
	$$(call sdc_view_check,$(3)/logs/sdc_view,$(1),$$*,$$(@D),$(5),$(3)/logs/sdc_view/$(1)_$$*.txt)
$(3)/views/$(1).v: $(3)/final/$(1).def
	mkdir -p $$(@D)
	cp $(3)/final/$(1).v $$@
$(3)/views/$(1).gds: $(3)/final/$(1).gds
	mkdir -p $$(@D)
	cp $$< $$@

# Pin list and port summary of the abstract
$(3)/views/$(1)_pins.csv: $(3)/views/$(1).lef scripts/pin_map.py
	python3 scripts/pin_map.py $$< $(1) --csv $$@ --summary $(3)/views/$(1)_pins.txt \
	    $$(if $$(RUN),--run $$(RUN)) > $(3)/logs/pins.log

# Cell usage of the final netlist, with the clock tree and the repair and hold buffers
$(3)/views/$(1)_cells.rpt: $(3)/final/$(1).def scripts/cell_usage.py scripts/cell_list.py $$(DONT_USE)
	mkdir -p $$(@D) $(3)/logs
	python3 scripts/cell_usage.py $(3)/final/$(1).v --dont-use $(DONT_USE) $(if $(4),--blackbox $(4)) \
	    $$(if $$(HOLD_PATTERN),--hold-pattern '$$(HOLD_PATTERN)') $$(if $$(RUN),--run $$(RUN)) --report $$@ \
	    > $(3)/logs/cells.log

$(2)-gds: $(3)/final/$(1).gds
$(2)-views: $(3)/views/$(1).gds $(3)/views/$(1).lef $(3)/views/$(1).v \
	$(foreach corner,$(CORNERS),$(3)/views/$(1)_$(corner).lib $(3)/views/$(1)_$(corner).spef) \
	$(foreach mode,func shift,$(3)/views/$(1)_$(mode).sdc) $(3)/views/$(1)_cells.rpt \
	$(3)/views/$(1)_pins.csv
$(2)-image: $(3)/images/$(1).png
endef

$(eval $(call level_rules,wdec_lane,lane,,,,,clk,$(LANE_RTL)))
$(eval $(call level_rules,wdec_top,top,wdec_lane,$(LANE)/views/wdec_lane_SS.lib,$(call stamp,$(LANE_VIEWS)),$(LANE)/views/wdec_lane.lef,clk pclk,$(TOP_RTL),$(LANE)/final/wdec_lane.gds))
$(eval $(call handoff_rules,wdec_lane,lane,$(LANE),,,,,))
$(eval $(call handoff_rules,wdec_top,top,$(TOP),wdec_lane,$(LANE)/views/wdec_lane_SS.lib,$(call stamp,$(LANE_VIEWS)),$(LANE)/views/wdec_lane.lef,$(LANE)/final/wdec_lane.gds))
$(TOP)/synth/wdec_top.v: SYNTH_ALLOW = $(SYNTH_ALLOW_ASSERTIONS)

# Sign-off of every level from the sources. The lane is signed off first, while the top and the
# eight-lane top are built on the lane's views. The tops are signed off one after the other, because
# two top runs side by side took more than the machine's 47 GB (release-2). The project's own checks
# follow on each top.
signoff:
	mkdir -p $(BUILD)/signoff
	$(MAKE) lane-layout
	status=0; \
	$(MAKE) -j2 lane-signoff top-layout top8-layout || status=1; \
	$(MAKE) top-signoff || status=1; \
	$(MAKE) top8-signoff || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) checks-top8 || status=1; \
	exit $$status

# Release comparison: each level's sign-off with --release, on the build whose --record runs wrote
# its rows of runs/signoff.csv, one level after another
signoff-release:
	mkdir -p $(BUILD)/signoff
	status=0; \
	for level in wdec_lane wdec_top wdec_top8; do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --release --out $(BUILD)/signoff/$$level-release \
	        > $(BUILD)/signoff/$$level-release.log 2>&1 || status=1; \
	    tail -n 1 $(BUILD)/signoff/$$level-release.log; \
	done; \
	exit $$status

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
	rm -rf $(LANE) $(TOP) $(STAMPS)

# Rule V0.M1.AUX.3 over the whole GDS of a top: level, folder. The router does not know the rule and
# the sign-off DRC samples its windows, so the rule is taken alone from the kit's deck and read
# everywhere.
AUX3_DECK := $(shell echo 'source flow/platform.tcl; puts $$platform_dir' | tclsh)/drc/asap7.lydrc
define aux3_rules
$(2)/reports/v0_m1_aux3.txt: $(2)/final/$(1).gds $(call stamp,scripts/deck_rule.py)
	mkdir -p $(2)/aux3 $(2)/reports $(2)/logs
	rm -f $$@ $(2)/aux3/rule.lyrdb
	python3 scripts/deck_rule.py script --deck $(AUX3_DECK) --rule V0.M1.AUX.3 --script $(2)/aux3/rule.drc \
	    --threads $(THREADS)
	klayout -b -r $(2)/aux3/rule.drc -rd input=$$< -rd topcell=$(1) -rd report=$(2)/aux3/rule.lyrdb \
	    2>&1 | tee $(2)/logs/aux3.log
	python3 scripts/deck_rule.py count --rule V0.M1.AUX.3 --report $(2)/aux3/rule.lyrdb --gds $$< \
	    --result $(2)/aux3/result.txt
	cp $(2)/aux3/result.txt $$@
endef

# Rule V0.M1.AUX.3 over the whole GDS of the lane and of the top, and each level with its views,
# ready for sign-off
$(eval $(call aux3_rules,wdec_lane,$(LANE)))
$(eval $(call aux3_rules,wdec_top,$(TOP)))

.PHONY: lane-aux3 lane-layout top-aux3 top-layout
lane-aux3: $(LANE)/reports/v0_m1_aux3.txt
lane-layout: lane-gds lane-views lane-aux3
top-aux3: $(TOP)/reports/v0_m1_aux3.txt
top-layout: top-gds top-views top-aux3

# Eight-lane derivative
include top8.mk

# Checks of the project's own scripts
include checks.mk

# Continuous integration targets
include ci.mk
