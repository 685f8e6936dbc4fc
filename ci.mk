# Continuous integration

.PHONY: ci ci-unit ci-bench ci-early ci-top-synth

ci: ci-unit ci-bench ci-flow ci-equiv ci-floorplan ci-early

# Unit tests of the model, the scripts and the tools' helpers
ci-unit:
	python3 -m unittest discover -s tests -v
	python3 -m unittest discover -s tools -v
	python3 scripts/test_check_floorplan.py

# Testbench, its coverage, design description, locked limits and mutants at both levels, the locked
# limits, design description and testbench of the eight-lane copy, and the eight-lane copy's lane RTL
# against rtl/
ci-bench:
	signoff run signoff/wdec_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top -j $(THREADS)
	signoff run signoff/wdec_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lane -j $(THREADS)
	$(MAKE) top8-src
	signoff run signoff/wdec_top8.toml --only lock,design,bench --out build/signoff/ci_top8 -j $(THREADS)
	$(MAKE) top8-lane-rtl

# Constraints and taps of the placed lane, and constraints of the top's netlist. The top is
# synthesized here with the lane as a bare black box, so that this check needs no routed lane.
CI_TOP_SYNTH := $(BUILD)/ci/wdec_top/synth

$(CI_TOP_SYNTH)/wdec_top.v: $(call stamp,$(TOP_RTL) constraints/wdec_top_func.sdc tools/synth.tcl flow/platform.tcl) $(DONT_USE)
	$(call synthesize,wdec_top,$(CI_TOP_SYNTH),wdec_lane,,$(TOP_RTL))

$(CI_TOP_SYNTH)/wdec_top.v: SYNTH_ALLOW = $(SYNTH_ALLOW_BARE_BLOCKS) $(SYNTH_ALLOW_ASSERTIONS)

ci-top-synth: $(CI_TOP_SYNTH)/wdec_top.v

ci-early: ci-flow ci-top-synth
	signoff run signoff/wdec_lane.toml --early build/wdec_lane/6_place.def --out build/signoff/ci_lane_early -j $(THREADS)
	signoff run signoff/wdec_top.toml --early $(CI_TOP_SYNTH)/wdec_top.v --out build/signoff/ci_top_early -j $(THREADS)
