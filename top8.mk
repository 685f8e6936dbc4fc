# Eight-lane derivative of the top

TOP8 := $(BUILD)/wdec_top8
TOP8_PATCHES := eco/rtl.patch eco/test.patch $(sort $(wildcard top8/*.patch))
TOP8_RTL := $(patsubst build/%,$(BUILD)/%,$(call design_files,wdec_top8))
TOP8_SOURCES := $(shell find rtl tb -type f | sort)

.PHONY: top8-src

# Copy the RTL and the testbench, apply the 1.1 fix and the derivative's patches, then set eight lanes
# and rename the top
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
