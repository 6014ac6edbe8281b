# ----------------------------------------------------------------------
# tools.mk    Tool commands and options of the flow
# ----------------------------------------------------------------------

# Synthesis
SYNTH          = gatesyn
SYNTH_SCRIPT   = tools/synth.tcl

# Place and route
PNR            = laypnr
PNR_FLAGS      = -exit
PNR_HOOK       = tools/pnr_hook.tcl
PNR_HOOK_TOP   = tools/pnr_hook_top.tcl

# Folder of the file that the SDC files source
SDC_INCLUDE_DIR = /opt/signoff

# Threads: 8 for one run, 4 each when two levels run side by side
THREADS       ?= 8

# Synthesis of one level: $(call run_synth,log)
run_synth = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1

# One stage script: $(call run_pnr,script,log)
run_pnr = $(PNR) $(PNR_FLAGS) $(1) > $(2) 2>&1

# Simulation, four-state, from a file list: $(call run_sim,list,top,seed,plusargs,log)
SIM            = poppy
run_sim = $(SIM) sim -f $(1) --top $(2) --seed $(3) $(4) > $(5) 2>&1

# RTL testbench runs: one thread, so that run times compare
SIM_RTL_FLAGS = --threads 1

# Gate-level runs: cell models without timing, four threads at most
SIM_NETLIST_FLAGS = -nospecify --threads 4

# Equivalence check
include tools/equiv.mk
