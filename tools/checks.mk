# Tool command lines of the project's checks

SIM_TOOL ?= poppy
PNR_TOOL ?= laypnr

# Netlist simulation in four states, with the cell models' timing left out: harness top module,
# files, harness arguments as NAME=VALUE, log
define netlist_sim
$(SIM_TOOL) sim --threads $(CHECK_THREADS) -nospecify --top $(1) $(2) $(addprefix +,$(3)) 2>&1 | tee $(4)
endef

# Scan shift simulation: harness top module, folder of the pattern, files. The chain count sets the
# harness's scan port width.
define scan_sim
$(SIM_TOOL) sim --threads $(CHECK_THREADS) -nospecify --top $(1) -G CHAINS=$$(cat $(2)/chains.count) $(3) \
    +cycles=$$(cat $(2)/cycles.count) +pattern=$(2)/pattern.txt +shifted=$(2)/shifted.txt 2>&1 | tee $(2)/sim.log
endef

# One layout-tool session on a script: script, environment settings, log
define layout_session
env $(2) $(PNR_TOOL) -threads $(CHECK_THREADS) -exit $(1) 2>&1 | tee $(3)
endef

# The router's hold repair names the buffers it adds hold1, hold2 and so on. The digit keeps
# registers that the RTL calls hold out of the count.
HOLD_PATTERN := hold[0-9]*

# Messages that may stand in the log of an SDC view's session, each with its reason:
# LPN-0068  The session reads no LEF, because it only times the view netlist.
# STA-3793  The top's functional mode holds the lanes' scan_en pins at 0, and the lane's views are
#           written with scan_en free, as for the layout runs.
SDC_VIEW_ALLOW := LPN-0068 STA-3793
