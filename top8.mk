# Eight-lane derivative of the top

TOP8 := $(BUILD)/wdec_top8
TOP8_PATCHES := $(sort $(wildcard top8/*.patch))
TOP8_RTL := $(patsubst build/%,$(BUILD)/%,$(call design_files,wdec_top8))
TOP8_SOURCES := $(shell find rtl tb -type f | sort)

.PHONY: top8-src

# Copy the RTL and the testbench, apply the derivative's patches, then set eight lanes and rename the
# top
$(TOP8)/src/made: $(call stamp,$(TOP8_PATCHES) $(TOP8_SOURCES) scripts/top8_copy.py)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	for patch in $(TOP8_PATCHES); do \
	    echo "Applying $$patch"; \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(@D) < $$patch; \
	done
	python3 scripts/top8_copy.py $(@D)
	touch $@
$(TOP8_RTL): $(TOP8)/src/made ;

top8-src: $(TOP8)/src/made

# Layout stages as for the top, from the derivative's own settings and constraints with the top's
# floorplan and grid scripts
$(eval $(call level_rules,wdec_top8,top8,wdec_lane,$(LANE)/views/wdec_lane_SS.lib,$(call stamp,$(LANE_VIEWS)),$(LANE)/views/wdec_lane.lef,clk pclk,$(TOP8_RTL),$(LANE)/final/wdec_lane.gds,top))
$(eval $(call handoff_rules,wdec_top8,top8,$(TOP8),wdec_lane,$(LANE)/views/wdec_lane_SS.lib,$(call stamp,$(LANE_VIEWS)),$(LANE)/views/wdec_lane.lef,$(LANE)/final/wdec_lane.gds))
$(TOP8)/synth/wdec_top8.v: SYNTH_ALLOW = $(SYNTH_ALLOW_ASSERTIONS)

# The input budget that the SDC views time into a register
SDC_VIEW_PORTS_wdec_top8 := s_axis_tdata[*]

# Rule V0.M1.AUX.3 over the whole GDS
$(eval $(call aux3_rules,wdec_top8,$(TOP8)))

.PHONY: top8-aux3 top8-layout
top8-aux3: $(TOP8)/reports/v0_m1_aux3.txt

# The eight-lane top with its views, ready for sign-off
top8-layout: top8-gds top8-views top8-aux3

# The lane's RTL must not follow NUM_LANES. Elaborate wdec_lane from the copy and from rtl/ and require
# identical references, and require that no lane file but the package differs in text. The two folders
# can be set on the command line to try the check on other sources.
TOP8_LANE_CHECK := $(TOP8)/lane_rtl
LANE_REFERENCE_RTL ?= rtl
LANE_COPY_RTL ?= $(TOP8)/src/rtl
LANE_FILES := $(notdir $(call design_files,wdec_lane))

.PHONY: top8-lane-rtl

top8-lane-rtl: $(TOP8)/src/made
	test -n "$(LANE_FILES)"
	rm -rf $(TOP8_LANE_CHECK) && mkdir -p $(TOP8_LANE_CHECK)/reference/rtl $(TOP8_LANE_CHECK)/copy/rtl
	cp $(addprefix $(LANE_REFERENCE_RTL)/,$(LANE_FILES)) $(TOP8_LANE_CHECK)/reference/rtl/
	cp $(addprefix $(LANE_COPY_RTL)/,$(LANE_FILES)) $(TOP8_LANE_CHECK)/copy/rtl/
	@echo "top8-lane-rtl: $$(grep -ho 'NUM_LANES = [0-9]*' $(LANE_REFERENCE_RTL)/wdec_pkg.sv) in $(LANE_REFERENCE_RTL)," \
	    "$$(grep -ho 'NUM_LANES = [0-9]*' $(LANE_COPY_RTL)/wdec_pkg.sv) in $(LANE_COPY_RTL)"
	$(call elaborate_reference,wdec_lane,$(TOP8_LANE_CHECK)/reference,$(addprefix rtl/,$(LANE_FILES)))
	$(call elaborate_reference,wdec_lane,$(TOP8_LANE_CHECK)/copy,$(addprefix rtl/,$(LANE_FILES)))
	@changed=$$(for file in $(LANE_FILES); do cmp -s $(LANE_REFERENCE_RTL)/$$file $(LANE_COPY_RTL)/$$file || echo $$file; done); \
	echo "top8-lane-rtl: lane files that differ in text:" $$changed; \
	if [ "$$changed" != wdec_pkg.sv ]; then echo "top8-lane-rtl: FAIL, only wdec_pkg.sv may differ"; exit 1; fi
	@for file in ref.v ref.v.boxes ref.findings; do \
	    if ! cmp $(TOP8_LANE_CHECK)/reference/$$file $(TOP8_LANE_CHECK)/copy/$$file; then \
	        echo "top8-lane-rtl: FAIL, wdec_lane elaborates differently from the two folders ($$file)"; exit 1; \
	    fi; \
	done
	@echo "top8-lane-rtl: PASS, wdec_lane elaborates identically from both folders ($$(grep -c '^ *wire' $(TOP8_LANE_CHECK)/copy/ref.v) wires)"

# Testbench of the copy, one test at a time, as make sim runs the top's
.PHONY: top8-sim

top8-sim: $(TOP8)/sim/files.f
	$(call simulate,$<,wdec_tb,$(TEST),$(SEED))
$(TOP8)/sim/files.f: designs/wdec_top8.json $(TOP8)/src/made
	mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + sys.argv[2:] + design["bench"]["files"]))' \
	    designs/wdec_top8.json $(wildcard tb/models/*.sv) > $@
