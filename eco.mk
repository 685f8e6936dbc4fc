# Functional ECO 1 of the released top

ECO1 := $(BUILD)/wdec_top_eco1
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/test.patch)
ECO1_RTL := $(patsubst build/%,$(BUILD)/%,$(call design_files,wdec_top_eco1))
ECO1_SOURCES := $(shell find rtl tb -type f | sort)
ECO1_BLOCK_LIB := $(LANE)/views/wdec_lane_SS.lib
ECO1_BLOCK_LEF := $(LANE)/views/wdec_lane.lef

.PHONY: eco1-src eco1-synth eco1-patch eco1-route eco1-gds eco1-views eco1-image eco1-signoff

# Patch one copy of the RTL and the testbench
$(ECO1)/src/patched: $(call stamp,$(ECO1_PATCHES) $(ECO1_SOURCES))
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	for patch in $(ECO1_PATCHES); do \
	    echo "Applying $$patch"; \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(@D) < $$patch; \
	done
	touch $@
$(ECO1_RTL): $(ECO1)/src/patched ;

# Synthesize the patched top as the released one
$(ECO1)/synth/wdec_top.v: $(call stamp,$(ECO1_RTL) constraints/wdec_top_func.sdc tools/synth.tcl flow/platform.tcl) \
	    $(DONT_USE) $(call stamp,$(LANE_VIEWS))
	$(call synthesize,wdec_top,$(@D),wdec_lane,$(ECO1_BLOCK_LIB),$(ECO1_RTL))
$(ECO1)/synth/wdec_top.v: SYNTH_ALLOW = $(SYNTH_ALLOW_ASSERTIONS)

# Compute the patch from the released final netlist and the new one
$(ECO1)/patch/edits.txt: $(TOP)/final/wdec_top.def $(ECO1)/synth/wdec_top.v $(call stamp,scripts/eco_patch.py)
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(TOP)/final/wdec_top.v --new $(ECO1)/synth/wdec_top.v \
	    --liberty $(LIBERTY_SS) $(SRAM_LIB) $(ECO1_BLOCK_LIB) --out $(@D) 2>&1 | tee $(ECO1)/patch/eco_patch.log

# Layout steps on the released final database: edit and place, route, repair and fill, then the
# final database and parasitics as for the released top
ECO1_STEP = $(call run_stage,wdec_top,eco1.tcl,,$(ECO1_BLOCK_LIB),$(ECO1_BLOCK_LEF),$(ECO1),$(strip \
	ECO_STEP=$(1) ECO_START=$(TOP)/final/wdec_top.odb ECO_EDITS=$(ECO1)/patch/edits.txt),eco1_$(1))

$(ECO1)/eco1_edit.odb: $(TOP)/final/wdec_top.def $(ECO1)/patch/edits.txt $(call stamp,flow/eco1.tcl) $(FLOW_COMMON)
	$(call ECO1_STEP,edit)

# Route the patch's nets with every other net held, in rounds. Each round starts again from the
# edited database and releases the held nets that the last one left in or next to a violation, until
# a round adds none. The routed nets are then spliced into the edited layout, whose other wires are
# as released.
# A round leaves the held nets bare, so the router's own end-of-run checks fail. The round passes
# only on that end, with the nets that it routes all wired and the held ones all bare.
ECO1_ROUND_OUTPUTS = $(addprefix $(ECO1)/,eco1_held.def eco1_release_next.txt eco1_routed_count.txt reports/eco1_drc.rpt)

.PHONY: eco1-route-round
eco1-route-round:
	$(call run_round,wdec_top,eco1.tcl,,$(ECO1_BLOCK_LIB),$(ECO1_BLOCK_LEF),$(ECO1),$(strip \
	    ECO_STEP=droute ECO_START=$(TOP)/final/wdec_top.odb ECO_EDITS=$(ECO1)/patch/edits.txt),eco1_droute,$(ECO1_ROUND_OUTPUTS))
	python3 scripts/eco_round.py --def $(ECO1)/eco1_held.def --routes $(ECO1)/eco1_nets.txt $(ECO1)/eco1_release.txt \
	    --count $(ECO1)/eco1_routed_count.txt

$(ECO1)/eco1_held.def: $(ECO1)/eco1_edit.odb $(call stamp,scripts/eco_round.py $(ROUND_CHECK_FILES))
	rm -f $(ECO1)/eco1_release.txt
	touch $(ECO1)/eco1_release.txt
	for round in 1 2 3 4 5 6; do \
	    echo "ECO: routing round $$round"; \
	    $(MAKE) --no-print-directory eco1-route-round || { echo "ECO: round $$round failed"; exit 1; }; \
	    cmp -s $(ECO1)/eco1_release.txt $(ECO1)/eco1_release_next.txt && break; \
	    mv $(ECO1)/eco1_release_next.txt $(ECO1)/eco1_release.txt; \
	done
	violations=$$(grep -c 'violation type' $(ECO1)/reports/eco1_drc.rpt || true); \
	    test "$$violations" = 0 || { echo "ECO: $$violations routing violations left"; exit 1; }

$(ECO1)/eco1_routed.def: $(ECO1)/eco1_held.def $(call stamp,scripts/def_splice.py)
	python3 scripts/def_splice.py --base $(ECO1)/eco1_edit.def --routed $< \
	    --expect $$(cat $(ECO1)/eco1_routed_count.txt) --out $@

$(ECO1)/eco1_droute.odb: $(ECO1)/eco1_routed.def
	$(call ECO1_STEP,join)

$(ECO1)/9_eco.odb: $(ECO1)/eco1_droute.odb
	$(call ECO1_STEP,repair)

$(ECO1)/final/wdec_top.def: $(ECO1)/9_eco.odb $(call stamp,flow/finish.tcl)
	$(call run_stage,wdec_top,finish.tcl,,$(ECO1_BLOCK_LIB),$(ECO1_BLOCK_LEF),$(ECO1))

$(eval $(call handoff_rules,wdec_top,eco1,$(ECO1),wdec_lane,$(ECO1_BLOCK_LIB),$(call stamp,$(LANE_VIEWS)),$(ECO1_BLOCK_LEF),$(LANE)/final/wdec_lane.gds))

eco1-src: $(ECO1)/src/patched
eco1-synth: $(ECO1)/synth/wdec_top.v
eco1-patch: $(ECO1)/patch/edits.txt
eco1-route: $(ECO1)/final/wdec_top.def
eco1-signoff: $(ECO1)/final/wdec_top.gds eco1-views
	mkdir -p $(BUILD)/signoff
	signoff run signoff/wdec_top_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/wdec_top_eco1 2>&1 \
	    | tee $(BUILD)/signoff/wdec_top_eco1.log

# The scan chains are as released, since the new registers join none
$(ECO1)/scan_chains.txt: $(ECO1)/final/wdec_top.def
	cp $(TOP)/scan_chains.txt $@

# The project's checks on the ECO's layout, in a folder of their own. The ECO has no placement stage
# of its own, so the placed netlist's cell check is left to the released top.
ECO1_CHECK_NAMES := scan-top reset-x flat-timing outline-top cells-top-synth cells-top-final ir-split sdc-views

.PHONY: checks-eco1
checks-eco1: $(ECO1)/scan_chains.txt
	$(MAKE) --no-print-directory checks CHECK_TOP=$(ECO1) CHECKS=$(BUILD)/checks_eco1 \
	    SIGNOFF_TOP_REPORT=$(BUILD)/signoff/wdec_top_eco1/report.json CHECK_NAMES="$(ECO1_CHECK_NAMES)"

# Both tops with their views, ready for sign-off
.PHONY: eco1-layout
eco1-layout: top-gds top-views eco1-gds eco1-views eco1-aux3

# Rule V0.M1.AUX.3 over the whole GDS
$(eval $(call aux3_rules,wdec_top,$(ECO1)))

.PHONY: eco1-aux3
eco1-aux3: $(ECO1)/reports/v0_m1_aux3.txt

# Rounds on copies of the edited layout: the first round as built must pass, and one cut short by a
# deadline and one whose step holds a net that it should route must fail
.PHONY: eco1-round-faults
eco1-round-faults: $(ECO1)/eco1_edit.odb
	bash scripts/eco1_round_faults.sh $(BUILD) $(THREADS)
