# Project checks

CHECKS := $(BUILD)/checks
RESULTS := $(CHECKS)/results
CHECK_THREADS := 2

include tools/checks.mk

# Views of the kit and the SRAM
PLATFORM_LEFS := $(shell echo 'source flow/platform.tcl; puts "$$cell_lefs $$sram_lef"' | tclsh)
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
SRAM_MODEL := tb/models/fakeram7_128x64.sv

# The top that the checks read: the released top by default, or an ECO's or the eight-lane derivative's
# folder through CHECK_TOP, with its module, the short name in the checks' names, its settings and the
# folder of its harnesses. A lane or chain count, where given, is held in the flat timing and scan checks.
CHECK_TOP ?= $(TOP)
CHECK_TOP_MODULE ?= wdec_top
CHECK_TOP_NAME ?= top
CHECK_TOP_SETTINGS ?= flow/$(CHECK_TOP_MODULE).tcl
CHECK_TB ?= tb
CHECK_LANES ?=
CHECK_SCAN_CHAINS ?=

# A level's layout file in its folder: the final one once the level is routed, the placed one before
latest_layout = $(firstword $(wildcard $(2)/final/$(1).$(3)) $(2)/6_place.$(3))
CHECK_LANE_NETLIST = $(call latest_layout,wdec_lane,$(LANE),v)
CHECK_TOP_NETLIST = $(call latest_layout,$(CHECK_TOP_MODULE),$(CHECK_TOP),v)
CHECK_LANE_DEF = $(call latest_layout,wdec_lane,$(LANE),def)
CHECK_TOP_DEF = $(call latest_layout,$(CHECK_TOP_MODULE),$(CHECK_TOP),def)

# Limits
LANE_UTILIZATION_PCT := 48
LANE_ASPECT := 1.5
LANE_ASPECT_TOLERANCE := 0.02
TOP_ASPECT := 2.5
TOP_ASPECT_TOLERANCE := 0.05
TOP_CHANNEL_UM := 12
INSERTION_PS := 595
SKEW_PS := 100
LANE_IR_PCT := 1.0
TOP_IR_PCT := 2.0
TOTAL_IR_PCT := 3.0

# Checks in the order of the summary
CELL_CHECKS := cells-lane-synth cells-lane-place cells-lane-final $(addprefix cells-$(CHECK_TOP_NAME)-,synth place final)
CHECK_NAMES := scan-lane scan-$(CHECK_TOP_NAME) reset-x flat-timing outline-lane outline-$(CHECK_TOP_NAME) $(CELL_CHECKS) \
    ir-split sdc-views

.PHONY: checks check-scan check-outline check-cells check-flat-timing-smoke $(addprefix check-,$(CHECK_NAMES))

checks:
	rm -rf $(RESULTS) && mkdir -p $(RESULTS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j1 -k $(addprefix check-,$(CHECK_NAMES)) || true
	python3 scripts/check_summary.py $(RESULTS) $(CHECK_NAMES) --output $(CHECKS)/summary.txt

check-scan: check-scan-lane check-scan-$(CHECK_TOP_NAME)
check-outline: check-outline-lane check-outline-$(CHECK_TOP_NAME)
check-cells: $(addprefix check-,$(CELL_CHECKS))

# Cell models of all three Vt flavours
$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $@

# Scan shift through every chain of a level: level, short name, netlists, chain records, harness,
# its folder, options
define scan_check
check-scan-$(2): $(CELL_MODELS)
	rm -rf $(CHECKS)/scan_$(2) $(RESULTS)/scan-$(2).txt && mkdir -p $(RESULTS)
	python3 scripts/scan_shift.py prepare $(CHECKS)/scan_$(2) --top $(1) $$(addprefix --netlist ,$(3)) \
	    $$(addprefix --record ,$(4)) $(7) --name scan-$(2) --result $(RESULTS)/scan-$(2).txt
	$$(call scan_sim,$(5),$(CHECKS)/scan_$(2),$(6)/scan/$(5).sv $(3) $(CELL_MODELS) \
	    $(SRAM_MODEL)) || true
	python3 scripts/scan_shift.py check $(CHECKS)/scan_$(2) --name scan-$(2) --result $(RESULTS)/scan-$(2).txt \
	    --log $(CHECKS)/scan_$(2)/sim.log
endef
LANE_CHAINS := wdec_lane=$(LANE)/scan_chains.txt
TOP_CHAINS := $(CHECK_TOP_MODULE)=$(CHECK_TOP)/scan_chains.txt
$(eval $(call scan_check,wdec_lane,lane,$$(CHECK_LANE_NETLIST),$(LANE_CHAINS),wdec_lane_scan_tb,tb,))
$(eval $(call scan_check,$(CHECK_TOP_MODULE),$(CHECK_TOP_NAME),$$(CHECK_TOP_NETLIST) $$(CHECK_LANE_NETLIST), \
    $(TOP_CHAINS) $(LANE_CHAINS),wdec_top_scan_tb,$(CHECK_TB),$(if $(CHECK_SCAN_CHAINS),--chains $(CHECK_SCAN_CHAINS))))

# Control outputs after reset, top with the lanes
check-reset-x: $(CELL_MODELS)
	rm -rf $(CHECKS)/reset_x $(RESULTS)/reset-x.txt && mkdir -p $(CHECKS)/reset_x $(RESULTS)
	$(call netlist_sim,wdec_top_reset_tb,$(CHECK_TB)/xcheck/wdec_top_reset_tb.sv $(CHECK_TOP_NETLIST) \
	    $(CHECK_LANE_NETLIST) $(CELL_MODELS) $(SRAM_MODEL),report=$(CHECKS)/reset_x/outputs.txt, \
	    $(CHECKS)/reset_x/sim.log) || true
	python3 scripts/reset_x.py $(CHECKS)/reset_x/outputs.txt --result $(RESULTS)/reset-x.txt \
	    --log $(CHECKS)/reset_x/sim.log

# Flat timing of the routed top with the routed lanes, each with its extracted parasitics by corner.
# Every mode and corner gets a session of its own, as in sign-off: the constraints place the port
# budgets at the mean clock arrival, which mixes corners where several are loaded.
FLAT_LANE_NETLIST ?= $(LANE)/final/wdec_lane.v
FLAT_TOP_NETLIST ?= $(CHECK_TOP)/final/$(CHECK_TOP_MODULE).v
FLAT_LANE_SPEF_SLOW ?= $(LANE)/final/wdec_lane_SS.spef
FLAT_LANE_SPEF_FAST ?= $(LANE)/final/wdec_lane_FF.spef
FLAT_TOP_SPEF_SLOW ?= $(CHECK_TOP)/final/$(CHECK_TOP_MODULE)_SS.spef
FLAT_TOP_SPEF_FAST ?= $(CHECK_TOP)/final/$(CHECK_TOP_MODULE)_FF.spef
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_WATCH ?=

# Settings of one session: folder, mode, corner
flat_env = FLOW_DIR=$(CURDIR)/flow TOP_MODULE=$(CHECK_TOP_MODULE) LANE_MODULE=wdec_lane MODE=$(2) CORNER=$(3) \
    SDC_FILE=$(CURDIR)/constraints/$(CHECK_TOP_MODULE)_$(2).sdc REPORT=$(1)/report.txt WATCH_PINS=$(FLAT_WATCH)
flat_upper = $(if $(filter slow,$(1)),SLOW,FAST)

# One session on the final layouts: folder, mode, corner
define flat_session
mkdir -p $(1) && $(call layout_session,scripts/flat_timing.tcl,$(call flat_env,$(1),$(2),$(3)) \
    TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
    TOP_SPEF=$(FLAT_TOP_SPEF_$(call flat_upper,$(3))) LANE_SPEF=$(FLAT_LANE_SPEF_$(call flat_upper,$(3))), \
    $(1)/session.log) || true;
endef
flat_folders = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(1)/$(mode)_$(corner)))

check-flat-timing:
	rm -rf $(CHECKS)/flat_timing $(RESULTS)/flat-timing.txt && mkdir -p $(RESULTS)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	    $(call flat_session,$(CHECKS)/flat_timing/$(mode)_$(corner),$(mode),$(corner))))
	python3 scripts/flat_timing.py $(addsuffix /report.txt,$(call flat_folders,$(CHECKS)/flat_timing)) \
	    --modes $(FLAT_MODES) --max-insertion $(INSERTION_PS) --max-skew $(SKEW_PS) \
	    $(if $(FLAT_WATCH),--watch $(FLAT_WATCH)) $(if $(CHECK_LANES),--lanes $(CHECK_LANES)) \
	    --result $(RESULTS)/flat-timing.txt \
	    $(addprefix --log ,$(addsuffix /session.log,$(call flat_folders,$(CHECKS)/flat_timing)))

# The functional session on the placed levels, with ideal clocks and wires estimated from the
# placement. One estimate stands for both corners.
check-flat-timing-smoke:
	rm -rf $(CHECKS)/flat_smoke && mkdir -p $(CHECKS)/flat_smoke
	$(call layout_session,scripts/estimate_spef.tcl,FLOW_DIR=$(CURDIR)/flow ODB_FILE=$(LANE)/6_place.odb \
	    BLOCK_LIBS= SPEF_FILE=$(CHECKS)/flat_smoke/wdec_lane.spef,$(CHECKS)/flat_smoke/lane_spef.log)
	$(call layout_session,scripts/estimate_spef.tcl,FLOW_DIR=$(CURDIR)/flow ODB_FILE=$(CHECK_TOP)/6_place.odb \
	    BLOCK_LIBS=$(LANE)/views/wdec_lane_SS.lib SPEF_FILE=$(CHECKS)/flat_smoke/$(CHECK_TOP_MODULE).spef, \
	    $(CHECKS)/flat_smoke/top_spef.log)
	$(foreach corner,$(FLAT_CORNERS),mkdir -p $(CHECKS)/flat_smoke/func_$(corner) && \
	    $(call layout_session,scripts/flat_timing.tcl,$(call flat_env,$(CHECKS)/flat_smoke/func_$(corner),func,$(corner)) \
	    IDEAL_CLOCKS=1 TOP_NETLIST=$(CHECK_TOP)/6_place.v LANE_NETLIST=$(LANE)/6_place.v \
	    TOP_SPEF=$(CHECKS)/flat_smoke/$(CHECK_TOP_MODULE).spef LANE_SPEF=$(CHECKS)/flat_smoke/wdec_lane.spef, \
	    $(CHECKS)/flat_smoke/func_$(corner)/session.log) || true;)
	python3 scripts/flat_timing.py $(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat_smoke/func_$(corner)/report.txt) \
	    --modes func --ideal-clocks $(if $(CHECK_LANES),--lanes $(CHECK_LANES)) --name flat-timing-smoke \
	    --result $(CHECKS)/flat_smoke/result.txt \
	    $(foreach corner,$(FLAT_CORNERS),--log $(CHECKS)/flat_smoke/func_$(corner)/session.log)

# Utilization, channels and outline from the latest layout of each level
check-outline-lane:
	rm -f $(RESULTS)/outline-lane.txt && mkdir -p $(RESULTS)
	python3 scripts/outline_check.py $(CHECK_LANE_DEF) $(addprefix --lef ,$(PLATFORM_LEFS)) \
	    --settings flow/wdec_lane.tcl --max-utilization $(LANE_UTILIZATION_PCT) --aspect $(LANE_ASPECT) \
	    --aspect-tolerance $(LANE_ASPECT_TOLERANCE) --name outline-lane --result $(RESULTS)/outline-lane.txt

check-outline-$(CHECK_TOP_NAME):
	rm -f $(RESULTS)/outline-$(CHECK_TOP_NAME).txt && mkdir -p $(RESULTS)
	python3 scripts/outline_check.py $(CHECK_TOP_DEF) $(addprefix --lef ,$(PLATFORM_LEFS)) \
	    --lef $(LANE)/views/wdec_lane.lef --settings $(CHECK_TOP_SETTINGS) --max-channel $(TOP_CHANNEL_UM) \
	    --aspect $(TOP_ASPECT) --aspect-tolerance $(TOP_ASPECT_TOLERANCE) --name outline-$(CHECK_TOP_NAME) \
	    --result $(RESULTS)/outline-$(CHECK_TOP_NAME).txt

# Banned cells, SLVT share and hold-fix area of every netlist of the flow: level, short name, stage,
# netlist, options
define cell_check
check-cells-$(2)-$(3): $(DONT_USE)
	rm -f $(RESULTS)/cells-$(2)-$(3).txt && mkdir -p $(RESULTS) $(CHECKS)/cells
	python3 scripts/cell_limits.py $(4) --report $(CHECKS)/cells/$(1)_$(3).rpt --name cells-$(2)-$(3) \
	    --result $(RESULTS)/cells-$(2)-$(3).txt --dont-use $(DONT_USE) --hold-pattern '$(HOLD_PATTERN)' $(5)
endef
$(eval $(call cell_check,wdec_lane,lane,synth,$(LANE)/synth/wdec_lane.v,))
$(eval $(call cell_check,wdec_lane,lane,place,$(LANE)/6_place.v,))
$(eval $(call cell_check,wdec_lane,lane,final,$(LANE)/final/wdec_lane.v,))
$(eval $(call cell_check,$(CHECK_TOP_MODULE),$(CHECK_TOP_NAME),synth,$(CHECK_TOP)/synth/$(CHECK_TOP_MODULE).v,--blackbox wdec_lane))
$(eval $(call cell_check,$(CHECK_TOP_MODULE),$(CHECK_TOP_NAME),place,$(CHECK_TOP)/6_place.v,--blackbox wdec_lane))
$(eval $(call cell_check,$(CHECK_TOP_MODULE),$(CHECK_TOP_NAME),final,$(CHECK_TOP)/final/$(CHECK_TOP_MODULE).v,--blackbox wdec_lane))

# Static IR drop of each level from its sign-off report, and their sum on each rail
SIGNOFF_LANE_REPORT ?= $(BUILD)/signoff/wdec_lane/report.json
SIGNOFF_TOP_REPORT ?= $(BUILD)/signoff/$(CHECK_TOP_MODULE)/report.json

check-ir-split:
	rm -f $(RESULTS)/ir-split.txt && mkdir -p $(RESULTS)
	python3 scripts/ir_split.py --lane $(SIGNOFF_LANE_REPORT) --top $(SIGNOFF_TOP_REPORT) \
	    --lane-limit $(LANE_IR_PCT) --top-limit $(TOP_IR_PCT) --total-limit $(TOTAL_IR_PCT) \
	    --result $(RESULTS)/ir-split.txt

# SDC views, each read alone at the slow corner on its level's view netlist and SPEF, the kit's cells
# and, at the top, the lane's slow view. One input budget of each view is timed into a register.
LANE_VIEWS_DIR ?= $(LANE)/views
TOP_VIEWS_DIR ?= $(CHECK_TOP)/views
SDC_VIEW_MODES := func shift
SDC_VIEW_PORTS_wdec_lane := bc_data[*]
SDC_VIEW_PORTS_wdec_top := s_axis_tdata[*]

# Views folder and block Liberty of a level
sdc_view_dir = $(if $(filter wdec_lane,$(1)),$(LANE_VIEWS_DIR),$(TOP_VIEWS_DIR))
sdc_view_blocks = $(if $(filter wdec_lane,$(1)),,$(LANE_VIEWS_DIR)/wdec_lane_SS.lib)

# One session: folder, level, mode, views folder, block Liberty
define sdc_view_session
rm -rf $(strip $(1)) && mkdir -p $(strip $(1)) && $(call layout_session,scripts/sdc_view.tcl, \
    FLOW_DIR=$(CURDIR)/flow LEVEL=$(2) MODE=$(3) NETLIST=$(strip $(4))/$(2).v SPEF=$(strip $(4))/$(2)_SS.spef SDC_VIEW=$(strip $(4))/$(2)_$(3).sdc \
    BLOCK_LIBS="$(strip $(5))" PORTS='$(SDC_VIEW_PORTS_$(2))' REPORT=$(strip $(1))/report.txt,$(strip $(1))/session.log) || true;
endef

# Sessions and verdict of one level's views: folder, level, modes, views folder, block Liberty, result
define sdc_view_check
$(foreach mode,$(3),$(call sdc_view_session,$(1)/$(2)_$(mode),$(2),$(mode),$(4),$(5)))
python3 scripts/sdc_view.py $(foreach mode,$(3),--view $(4)/$(2)_$(mode).sdc $(1)/$(2)_$(mode)) \
    $(addprefix --allow ,$(SDC_VIEW_ALLOW)) --name sdc-view-$(2) --result $(6)
endef

check-sdc-views:
	rm -rf $(CHECKS)/sdc_views $(RESULTS)/sdc-views.txt && mkdir -p $(RESULTS)
	$(foreach level,wdec_lane $(CHECK_TOP_MODULE),$(foreach mode,$(SDC_VIEW_MODES),$(call sdc_view_session, \
	    $(CHECKS)/sdc_views/$(level)_$(mode),$(level),$(mode),$(call sdc_view_dir,$(level)),$(call sdc_view_blocks,$(level)))))
	python3 scripts/sdc_view.py $(foreach level,wdec_lane $(CHECK_TOP_MODULE),$(foreach mode,$(SDC_VIEW_MODES), \
	    --view $(call sdc_view_dir,$(level))/$(level)_$(mode).sdc $(CHECKS)/sdc_views/$(level)_$(mode))) \
	    $(addprefix --allow ,$(SDC_VIEW_ALLOW)) --name sdc-views --result $(RESULTS)/sdc-views.txt

# The project's checks on the eight-lane derivative, in a folder of their own. Its lane is the released
# one, so the lane's own checks are left to make checks. The harnesses come from the derivative's copy
# of the testbench (make top8-src), which instantiates wdec_top8. Its 45 scan chains are the eight
# lanes' five each and the top's own five.
TOP8_CHECK_NAMES := scan-top8 reset-x flat-timing outline-top8 cells-top8-synth cells-top8-place cells-top8-final \
    ir-split sdc-views

.PHONY: checks-top8
checks-top8:
	$(MAKE) --no-print-directory checks CHECK_TOP=$(TOP8) CHECK_TOP_MODULE=wdec_top8 CHECK_TOP_NAME=top8 \
	    CHECK_TB=$(TOP8)/src/tb CHECK_LANES=8 CHECK_SCAN_CHAINS=45 CHECKS=$(BUILD)/checks_top8 \
	    CHECK_NAMES="$(TOP8_CHECK_NAMES)"
