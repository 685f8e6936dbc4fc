# Tool command lines

# Tools
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Messages that may stand in a layout run under --no-guess, each with its reason:
# STA-1122  The fast views of XOR2 and XNOR2 in RVT lack one arc group of the slow views, so a
#           session with both corners passes that group by at the fast corner. Sign-off times
#           each corner alone, with the whole arc.
# STA-1556  The tool's own end-of-run checks name no corner in a session with two, and take the
#           first, the slow one. The stages' reports name their corner.
# DRT-9890  The technology LEF gives M5 density limits that the detailed router does not check.
#           Metal density is left to the sign-off deck.
# ANT-9700  The ASAP7 technology LEF has no antenna rules, so the antenna check and repair find
#           nothing by construction.
# STA-3793  Functional mode holds scan_en at 0, and so the lanes' scan_en pins. The lanes' views are
#           written with scan_en free, so their arcs cover shift paths too, which is pessimistic.
PNR_ALLOW ?= STA-1122 STA-1556 DRT-9890 ANT-9700 STA-3793

# Messages that a synthesis of the top with the lane as a bare black box (no Liberty view yet) may
# stand under --no-guess: the times at the lane's pins are guessed, which only steers optimization.
SYNTH_ALLOW_BARE_BLOCKS := GUESS-236

# Messages that a synthesis of RTL with assertion-only modules may stand under --no-guess: GUESS-109
# names each assertion that is not built into gates, which is meant, since assertions are for the
# simulator and the sign-off bench only.
SYNTH_ALLOW_ASSERTIONS := GUESS-109

# Synthesis of one level: top module, output folder, modules kept as black boxes, their Liberty, RTL.
# The RTL is read from a copy in the output folder, so that the equivalence check reads the same text
# while others edit rtl/. Under --no-guess an SDC command that fails or matches nothing ends the run
# with an error. A hardened block's Liberty view takes the place of its RTL on purpose, so that
# message (SV-003/cell-text) stays a warning where blocks are given.
define synthesize
rm -rf $(2)/rtl && mkdir -p $(2)/rtl && cp $(5) $(2)/rtl/
env FLOW_DIR=$(CURDIR)/flow SYNTH_TOP=$(1) SYNTH_OUT=$(2) \
    SYNTH_SDC=$(CURDIR)/constraints/$(1)_func.sdc SYNTH_DONT_USE=$(DONT_USE) \
    SYNTH_THREADS=$(THREADS) SYNTH_RTL="$(addprefix $(2)/rtl/,$(notdir $(5)))" \
    SYNTH_BLACKBOX="$(3)" SYNTH_BLOCK_LIBS="$(4)" \
    $(SYNTH_TOOL) --no-guess $(if $(3),--allow SV-003/cell-text) $(foreach code,$(SYNTH_ALLOW),--allow $(code)) --run-record $(2)/synth.run.json tools/synth.tcl 2>&1 | tee $(2)/synth.log
endef

# One stage script of the layout flow: level, stage script, netlist, Liberty and LEF of hardened blocks,
# and optionally the level's folder (build/<level> by default), more environment settings, the log's
# name (the script's by default) and a run record to write.
# Under --no-guess a constraint that matches nothing, or anything else dropped or guessed, stops the run.
# With STAGE_DEADLINE set, in seconds, a stage that runs longer ends early with exit code 5.
STAGE_HOOK := tools/laypnr_checks.tcl
REPAIR_HOOK := tools/laypnr_repair.tcl

define run_stage
mkdir -p $(or $(6),$(BUILD)/$(1))/logs
env FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) LEVEL_DIR=$(or $(6),$(BUILD)/$(1)) \
    SDC_FILE=$(CURDIR)/constraints/$(1)_func.sdc DONT_USE=$(DONT_USE) NETLIST=$(3) BLOCK_LIBS="$(4)" BLOCK_LEFS="$(5)" \
    STAGE_HOOK=$(CURDIR)/$(STAGE_HOOK) REPAIR_HOOK=$(CURDIR)/$(REPAIR_HOOK) $(7) \
    $(PNR_TOOL) --no-guess $(foreach code,$(PNR_ALLOW),--allow $(code)) $(if $(9),--run-record $(9)) \
    $(if $(STAGE_DEADLINE),-deadline $(STAGE_DEADLINE)) -threads $(THREADS) -exit $(CURDIR)/flow/$(2) \
    2>&1 | tee $(or $(6),$(BUILD)/$(1))/logs/$(or $(8),$(basename $(2))).log
endef

# One ECO route round: run_stage's first eight arguments, with the log's name, then the files that the
# round must write.
# The round leaves the nets that it holds bare on purpose, so laypnr's end-of-run checks fail on
# check routed, and on route_violations where violations are left for the next round to release.
# The run record must show exactly that end: exit code 1 after the script's own end, no error, no
# other check failed, and each file as this run wrote it. A crash, a deadline or a script error fails.
define run_round
rm -f $(or $(6),$(BUILD)/$(1))/logs/$(8).run.json $(9)
$(call run_stage,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(or $(6),$(BUILD)/$(1))/logs/$(8).run.json) || status=$$?; \
    python3 tools/laypnr_round.py --status $${status:-0} --record $(or $(6),$(BUILD)/$(1))/logs/$(8).run.json \
    --must-fail routed --may-fail route_violations --output $(9)
endef

# Sources of run_round's check, so that the rounds are redone when it changes
ROUND_CHECK_FILES := tools/laypnr_round.py

# One session of the layout tool on a script with the level's settings, as for views and reports, and
# optionally the level's folder
define run_session
mkdir -p $(or $(6),$(BUILD)/$(1))/logs
env FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) LEVEL_DIR=$(or $(6),$(BUILD)/$(1)) \
    SDC_FILE=$(CURDIR)/constraints/$(1)_func.sdc DONT_USE=$(DONT_USE) BLOCK_LIBS="$(4)" $(5) \
    $(PNR_TOOL) -threads $(THREADS) -exit $(CURDIR)/flow/$(2) 2>&1 | tee $(or $(6),$(BUILD)/$(1))/logs/$(3).log
endef

# Equivalence of a placed netlist with the RTL that synthesis read: level, folder, placed netlist,
# synthesis folder, modules kept as black boxes, clocks, RTL. The RTL must not have changed since.
# The checker refuses linked paths and inputs in its own folder, so the inputs are copied one folder
# below. The stages of synthesis guide the search, and get the black boxes' ports, which they lack.
# Scan outputs leave both designs and scan_en is held at 0. An x that the reference's
# findings name may take any value in the netlist. With two clocks the glitch rule is off, so
# crossings are left to the crossing checks.
define check_equivalence
rm -rf $(2) && mkdir -p $(2)/in
@for file in $(7); do cmp -s $$file $(4)/rtl/$${file##*/} || { echo "$$file changed since synthesis"; exit 1; }; done
$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(LIBERTY_SS) $(SRAM_LIB),--lib $(lib)) \
    $(foreach module,$(5),--blackbox $(module)) --remove-port scan_out \
    --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(addprefix $(4)/rtl/,$(notdir $(7))) 2>&1 | tee $(2)/ref.log
python3 tools/strip_ports.py $(3) scan_out > $(2)/in/net.v
cp -r $(4)/stages $(2)/in/stages
for stage in $(2)/in/stages/*.v; do cat $(2)/in/ref.v.boxes >> $$stage; done
printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(1)'" \
    "verilog_design2_top: '$(1)'" \
    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIBERTY_SS) $(SRAM_LIB),'$(lib)'))]" \
    "mode: replace" \
    "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/ref.findings && echo dont_care || echo free)" \
    "coarse_cells: true" \
    "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(6),'$(clock)'))]" \
    "constants: {scan_en: 0}" \
    $(if $(word 2,$(6)),"control_rule: off") \
    "hints: ['in/stages']" \
    "threads: $(THREADS)" \
    "budget_wall_s: 1200" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'" \
    > $(2)/job.yaml
cd $(2) && $(EQUIV_TOOL) --config job.yaml
endef

# Reference elaboration of RTL, as the equivalence check reads it: top module, folder, RTL files named
# relative to that folder. The run writes ref.v, ref.v.boxes and ref.findings there, which name no
# path outside the folder, so that the results of two folders compare byte for byte.
define elaborate_reference
cd $(2) && $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(LIBERTY_SS) $(SRAM_LIB),--lib $(lib)) \
    --findings ref.findings -o ref.v $(3) 2>&1 | tee ref.log
endef

# Simulation of a testbench file list: list, top, test name, seed
define simulate
$(SIM_TOOL) sim --threads $(THREADS) -f $(1) --top $(2) +test=$(3) +seed=$(4) --seed $(4)
endef

comma := ,
empty :=
space := $(empty) $(empty)
