# ----------------------------------------------------------------------
# Makefile    Headford-TMU implementation flow
# ----------------------------------------------------------------------

include tools/tools.mk

SHELL      := /bin/bash

# Python with the klayout module, for the GDS merge
PYTHON_EXE ?= python3
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:

BUILD      := build
KIT        := $(BUILD)/kit
FLOW_DIR   := $(CURDIR)/flow
KIT_RECORD := $(KIT)/kit.md5

SLICE      := tmu_slice
TOP        := tmu_top
SLICE_DIR  := $(BUILD)/slice
TOP_DIR    := $(BUILD)/top

RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_SLICE  := $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP    := $(sort $(wildcard rtl/top/*.sv))

# Functional constraints, or a temporary file under build/ until they exist
sdc_of = $(firstword $(wildcard constraints/$(1)_func.sdc) $(BUILD)/$(2)/temp_func.sdc)
SLICE_SDC  := $(call sdc_of,$(SLICE),slice)
TOP_SDC    := $(call sdc_of,$(TOP),top)

# Both corners for the repairs after the tree, and every corner that
# sign-off checks for the repair on the routed database
REPAIR_CORNERS := SS FF
ECO_CORNERS    := SS TT FF

# Tree level at which each SRAM clock pin gets its buffer, counted up from
# the nearest register leaf
SRAM_CLOCK_LEVELS ?= 2

# Cell of the buffer that drives each SRAM clock pin; empty takes the cell
# of the nearest leaf buffer. An SRAM clock pin loads about 25 fF, which a
# leaf's BUFx4 drove in 100 ps, so the SRAMs were clocked late and their
# inputs took hold buffers on paths that miss setup.
SRAM_CLOCK_BUFFER ?= BUFx16f_ASAP7_75t_L

# East port registers on the balanced trunk with every other register
# (0), or on a short branch of their own at the clock pin (1). The port
# budgets count from the mean register arrival, so only the trunk keeps
# the port registers near that mean.
EAST_BRANCH ?= 0

# Placement density targets
SLICE_DENSITY ?= 0.62

# Slice global placement seed; empty keeps the placer's own draw
SLICE_PLACE_SEED ?=

# Slice routing gaps between search macro rows, least spine band height
# (um), and routability-driven global placement (1) or not (0)
SLICE_ROW_GAP     ?= 2.16
SLICE_MIN_BAND    ?= 30
SLICE_ROUTABILITY ?= 1

# Macro columns with routing gaps (all, or middle for the two columns
# between the search channels) and the row boundaries that get one
SLICE_GAP_COLUMNS ?= all
SLICE_GAP_ROWS    ?= 1 2 3

# Handle channel width (um); empty gives three equal channels
SLICE_HANDLE_CHANNEL ?=

# Hold margin of the repair on the routed database (ps). A slice's hold
# reads a few ps worse in flat timing than alone. The setup margin covers
# the nets that the repair changes, which it times on placement estimates.
ECO_HOLD_MARGIN  ?= 8
# The top's port paths fit between setup at SS and hold at FF with a few
# ps to spare, and the flow reads their hold 2 to 3 ps worse than sign-off
# does, so the top's repair keeps a smaller hold margin.
TOP_ECO_HOLD_MARGIN ?= 3

# The top's repair moves slice clock pins up to this many tree levels
# earlier where the paths out of the slice miss setup, and clocks failing
# capture registers later (1) where their other paths allow. The slice
# views give the tree builder the slice's earliest insertion, so paths
# from the slice's late registers reach the merge early.
TOP_ECO_EARLY_BLOCKS ?= 3
TOP_ECO_LATE_CAPTURE ?= 1
# Each slice clock move keeps this setup margin (ps) on the paths into the
# slice. On the launch hold layout the later steps of the stage took 44 ps
# from the search key into slice 7 after its third move, which sign-off
# read at -7.3 ps.
TOP_ECO_BLOCK_IN_MARGIN ?= 50

# The top's repair builds the hold delay of its input port paths from
# SLVT BUFx12f and balances each such path between setup and hold, read
# as sign-off reads them, from each corner's mean clock arrival
# (flow/common/port_paths.tcl), to these margins in ps. The flow's
# extraction and sign-off's differ net by net (total capacitance 0.93 of
# the flow's on average, spread 0.07). On the 89 posting and result link
# endpoints of the first top built so, sign-off read setup 2.2 to 6.9 ps
# better than this stage and hold 0.9 ps worse to 2.2 ps better.
TOP_ECO_PORT_CHAINS ?= 1
# Logic cells on the top's failing setup paths go to SLVT in the repair
# stage, where hold allows, ahead of the resizer's own repair.
TOP_ECO_SLVT_LOGIC ?= 1
TOP_ECO_PORT_SETUP_MARGIN ?= 10
TOP_ECO_PORT_HOLD_MARGIN ?= 6
TOP_ECO_REMOVAL_SETUP_MARGIN ?= 20
# The paths into the merge, out of the dispatcher and at the east ports
# are held to 15 ps at sign-off, and the flow reads them within a few ps
TOP_ECO_SETUP_MARGIN ?= 20
ECO_SETUP_MARGIN ?= 10

# Most registers that the slice's repair stage moves one clock tree level
# up when they launch a failing setup path (0: none). The top's failing
# paths start at ports, so it moves none.
SLICE_EARLY_LAUNCH ?= 8

TOP_DENSITY   ?= 0.45

# Top scan chains keep the flops of each clock gate together (gate), or
# follow location alone (location)
TOP_SCAN_ORDER ?= gate

# First top synthesis before the slice views exist: SLICE_VIEWS=none. A
# folder with a copy of the views pins them, and the top then runs without
# rebuilding the slice.
SLICE_VIEWS ?= $(SLICE_DIR)/views
VIEW_CORNERS := SS TT FF

# Slice views that the top's views and the own checks read
CHECK_VIEWS ?= $(SLICE_VIEWS)

.PHONY: all flow place ci signoff sim reset-sim kit synth-slice floorplan-slice pdn-slice place-slice cts-slice route-slice eco-slice \
        finish-slice views-slice synth-top floorplan-top pdn-top place-top cts-top route-global-top route-top eco-top \
        finish-top views-top handoff pictures drc-slice drc-top drc-selftest check-floorplan check-rebank measure-clocks model clean FORCE

all: flow

flow: finish-slice finish-top

# Both levels through placement; the top reads the slice views
place: place-slice place-top

# Checks of a clean checkout
ci:
	bash scripts/ci.sh

# Both levels to GDS, a whole sign-off run of each, every own check and
# the slice DRC stage, with a summary in build/signoff_make.
# SIGNOFF_PARTS can pick flow, signoff, checks or drc. The top's DRC stage
# (make drc-top, 52 to 56 minutes on five jobs) is left out for its time.
SIGNOFF_PARTS ?= flow signoff checks drc
# 1 writes the sign-off runs' main figures into runs/signoff.csv
SIGNOFF_RECORD ?= 0

signoff:
	THREADS=$(THREADS) SIGNOFF_RECORD=$(SIGNOFF_RECORD) bash scripts/signoff.sh $(SIGNOFF_PARTS)

# ----------------------------------------------------------------------
# Content-based reruns
# ----------------------------------------------------------------------

# A stage depends on a record of its inputs' checksums and settings. The
# record is rewritten only when that content changes, so a stage reruns
# after a real change and not after a mere touch or rebuild.
define record_inputs
	@mkdir -p $(@D)
	@{ md5sum $(1) | sed 's|  $(CURDIR)/|  |'; printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# Environment of every layout step
pnr_env = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(CURDIR)/$(KIT) NUM_CORES=$(THREADS) \
          PNR_HOOK=$(CURDIR)/$(PNR_HOOK)

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

kit: $(KIT_RECORD)

$(KIT_RECORD): FORCE
	bash scripts/setup_kit.sh $(KIT)

# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------

synth-slice: $(SLICE_DIR)/synth/$(SLICE).v

$(SLICE_DIR)/synth/inputs.md5: $(KIT_RECORD) FORCE
	$(call record_inputs,$(RTL_COMMON) $(RTL_SLICE) $(SLICE_SDC) $(SYNTH_SCRIPT) $(KIT_RECORD),$(SLICE))

$(SLICE_DIR)/synth/$(SLICE).v: $(SLICE_DIR)/synth/inputs.md5
	DESIGN_NAME=$(SLICE) PLATFORM_DIR=$(CURDIR)/$(KIT) NUM_CORES=$(THREADS) \
	RESULTS_DIR=$(@D) REPORTS_DIR=$(@D) SDC_FILE=$(SLICE_SDC) SDC_INCLUDE_DIR=$(SDC_INCLUDE_DIR) \
	VERILOG_FILES="$(RTL_COMMON) $(RTL_SLICE)" SYNTH_BLACKBOXES= ADDITIONAL_LIBS= ADDITIONAL_LEFS= \
	$(call run_synth,$(@D)/synth.log)
	@cat $(@D)/synth_count.txt

floorplan-slice: $(SLICE_DIR)/floorplan/$(SLICE).odb

$(SLICE_DIR)/floorplan/inputs.md5: $(SLICE_DIR)/synth/$(SLICE).v FORCE
	$(call record_inputs,$< $(SLICE_SDC) $(KIT_RECORD) flow/common/setup.tcl flow/common/scan_swap.tcl flow/slice/2_floorplan.tcl,gap=$(SLICE_ROW_GAP) band=$(SLICE_MIN_BAND) gap_columns=$(SLICE_GAP_COLUMNS) "gap_rows=$(SLICE_GAP_ROWS)" handle_channel=$(SLICE_HANDLE_CHANNEL))

$(SLICE_DIR)/floorplan/$(SLICE).odb: $(SLICE_DIR)/floorplan/inputs.md5
	$(pnr_env) DESIGN_NAME=$(SLICE) NETLIST=$(SLICE_DIR)/synth/$(SLICE).v SDC_FILE=$(SLICE_SDC) \
	ROW_GAP=$(SLICE_ROW_GAP) MIN_BAND=$(SLICE_MIN_BAND) GAP_COLUMNS=$(SLICE_GAP_COLUMNS) GAP_ROWS="$(SLICE_GAP_ROWS)" HANDLE_CHANNEL=$(SLICE_HANDLE_CHANNEL) STAGE_DIR=$(@D) $(call run_pnr,flow/slice/2_floorplan.tcl,$(@D)/log.txt)

pdn-slice: $(SLICE_DIR)/pdn/$(SLICE).odb

$(SLICE_DIR)/pdn/inputs.md5: $(SLICE_DIR)/floorplan/$(SLICE).odb FORCE
	$(call record_inputs,$< $(KIT_RECORD) flow/common/setup.tcl flow/slice/3_pdn.tcl,)

$(SLICE_DIR)/pdn/$(SLICE).odb: $(SLICE_DIR)/pdn/inputs.md5
	$(pnr_env) DESIGN_NAME=$(SLICE) INPUT_DB=$(SLICE_DIR)/floorplan/$(SLICE).odb \
	STAGE_DIR=$(@D) $(call run_pnr,flow/slice/3_pdn.tcl,$(@D)/log.txt)

place-slice: $(SLICE_DIR)/place/$(SLICE).odb

$(SLICE_DIR)/place/inputs.md5: $(SLICE_DIR)/pdn/$(SLICE).odb FORCE
	$(call record_inputs,$< $(SLICE_SDC) $(KIT_RECORD) $(PNR_HOOK) flow/common/setup.tcl flow/common/report.tcl flow/common/scan_stitch.tcl flow/slice/4_place.tcl,density=$(SLICE_DENSITY) routability=$(SLICE_ROUTABILITY) seed=$(SLICE_PLACE_SEED))

$(SLICE_DIR)/place/$(SLICE).odb: $(SLICE_DIR)/place/inputs.md5
	$(pnr_env) DESIGN_NAME=$(SLICE) INPUT_DB=$(SLICE_DIR)/pdn/$(SLICE).odb SDC_FILE=$(SLICE_SDC) \
	PLACE_DENSITY=$(SLICE_DENSITY) ROUTABILITY=$(SLICE_ROUTABILITY) PLACE_SEED=$(SLICE_PLACE_SEED) \
	STAGE_DIR=$(@D) $(call run_pnr,flow/slice/4_place.tcl,$(@D)/log.txt)
	@cat $(@D)/place_figures.txt

cts-slice: $(SLICE_DIR)/cts/$(SLICE).odb

$(SLICE_DIR)/cts/inputs.md5: $(SLICE_DIR)/place/$(SLICE).odb FORCE
	$(call record_inputs,$< $(SLICE_SDC) $(KIT_RECORD) $(PNR_HOOK) flow/common/setup.tcl flow/common/report.tcl flow/common/clock.tcl flow/slice/5_cts.tcl,levels=$(SRAM_CLOCK_LEVELS) buffer=$(SRAM_CLOCK_BUFFER))

$(SLICE_DIR)/cts/$(SLICE).odb: $(SLICE_DIR)/cts/inputs.md5
	$(pnr_env) DESIGN_NAME=$(SLICE) INPUT_DB=$(SLICE_DIR)/place/$(SLICE).odb SDC_FILE=$(SLICE_SDC) \
	CORNERS="$(REPAIR_CORNERS)" SRAM_CLOCK_LEVELS=$(SRAM_CLOCK_LEVELS) SRAM_CLOCK_BUFFER=$(SRAM_CLOCK_BUFFER) \
	STAGE_DIR=$(@D) $(call run_pnr,flow/slice/5_cts.tcl,$(@D)/log.txt)
	@cat $(@D)/cts_corners.txt

route-slice: $(SLICE_DIR)/route/$(SLICE).odb

$(SLICE_DIR)/route/inputs.md5: $(SLICE_DIR)/cts/$(SLICE).odb FORCE
	$(call record_inputs,$< $(SLICE_SDC) $(KIT_RECORD) $(PNR_HOOK) flow/common/setup.tcl flow/common/report.tcl flow/slice/6_route.tcl,)

$(SLICE_DIR)/route/$(SLICE).odb: $(SLICE_DIR)/route/inputs.md5
	$(pnr_env) DESIGN_NAME=$(SLICE) INPUT_DB=$(SLICE_DIR)/cts/$(SLICE).odb SDC_FILE=$(SLICE_SDC) \
	CORNERS="$(REPAIR_CORNERS)" STAGE_DIR=$(@D) $(call run_pnr,flow/slice/6_route.tcl,$(@D)/log.txt)

eco-slice: $(SLICE_DIR)/eco/$(SLICE).odb

$(SLICE_DIR)/eco/inputs.md5: $(SLICE_DIR)/route/$(SLICE).odb FORCE
	$(call record_inputs,$< $(SLICE_SDC) $(KIT_RECORD) $(PNR_HOOK) flow/common/setup.tcl flow/common/report.tcl flow/common/eco.tcl flow/common/extract.tcl,hold_margin=$(ECO_HOLD_MARGIN) setup_margin=$(ECO_SETUP_MARGIN) early=$(SLICE_EARLY_LAUNCH) corners=$(ECO_CORNERS))

$(SLICE_DIR)/eco/$(SLICE).odb: $(SLICE_DIR)/eco/inputs.md5
	$(pnr_env) DESIGN_NAME=$(SLICE) INPUT_DB=$(SLICE_DIR)/route/$(SLICE).odb SDC_FILE=$(SLICE_SDC) \
	CORNERS="$(ECO_CORNERS)" TOP_LAYER=M5 ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_EARLY_LAUNCH=$(SLICE_EARLY_LAUNCH) \
	STAGE_DIR=$(@D) $(call run_pnr,flow/common/eco.tcl,$(@D)/log.txt)
	@cat $(@D)/eco_figures.txt

finish-slice: $(SLICE_DIR)/layout/$(SLICE).gds

$(SLICE_DIR)/layout/inputs.md5: $(SLICE_DIR)/eco/$(SLICE).odb FORCE
	$(call record_inputs,$< $(SLICE_SDC) $(KIT_RECORD) flow/common/setup.tcl flow/common/report.tcl flow/common/finish.tcl flow/common/extract.tcl scripts/stream_gds.py,)

$(SLICE_DIR)/layout/$(SLICE).odb: $(SLICE_DIR)/layout/inputs.md5
	$(pnr_env) DESIGN_NAME=$(SLICE) INPUT_DB=$(SLICE_DIR)/eco/$(SLICE).odb SDC_FILE=$(SLICE_SDC) \
	CORNERS="$(REPAIR_CORNERS)" STAGE_DIR=$(@D) $(call run_pnr,flow/common/finish.tcl,$(@D)/log.txt)
	@cat $(@D)/final_corners.txt

$(SLICE_DIR)/layout/$(SLICE).gds: $(SLICE_DIR)/layout/$(SLICE).odb
	$(PYTHON_EXE) scripts/stream_gds.py --def $(SLICE_DIR)/layout/$(SLICE).def --kit $(KIT) \
	  --lef $(KIT)/lef/fakeram7_128x64.lef --lef $(KIT)/lef/fakeram7_256x32.lef \
	  --out $@ > $(@D)/stream.log 2>&1 || { cat $(@D)/stream.log; exit 1; }

# Slice views for the top
# They come from the routed slice with extracted wires (layout). The
# views of the slice after its clock tree (SLICE_VIEW_SOURCE=cts) let the
# top start early, with a clock latency that differs from the routed one.
SLICE_VIEW_SOURCE ?= layout
SLICE_VIEW_SDC    := $(SLICE_DIR)/views/views.sdc

views-slice: $(SLICE_DIR)/views/$(SLICE).lef

$(SLICE_DIR)/views/inputs.md5: $(SLICE_DIR)/$(SLICE_VIEW_SOURCE)/$(SLICE).odb FORCE
	$(call record_inputs,$< $(SLICE_SDC) $(KIT_RECORD) flow/common/setup.tcl flow/common/views.tcl flow/common/extract.tcl,source=$(SLICE_VIEW_SOURCE))

# Constraints without set_driving_cell, which write_timing_model would
# count into every arc of the view
$(SLICE_VIEW_SDC): $(SLICE_DIR)/views/inputs.md5
	grep -v 'set_driving_cell' $(SLICE_SDC) > $@

# Each corner in a session of its own: with several corners loaded, the
# fast view would take the slow corner's clock-to-output delays.
$(SLICE_DIR)/views/$(SLICE).lef: $(SLICE_DIR)/views/inputs.md5 $(SLICE_VIEW_SDC)
	for corner in $(VIEW_CORNERS); do \
	  $(pnr_env) DESIGN_NAME=$(SLICE) INPUT_DB=$(SLICE_DIR)/$(SLICE_VIEW_SOURCE)/$(SLICE).odb \
	  VIEW_SDC=$(SLICE_VIEW_SDC) VIEW_SOURCE=$(SLICE_VIEW_SOURCE) CUT_SUPPLY_PITCH=0.54 \
	  CORNER=$$corner STAGE_DIR=$(@D) $(call run_pnr,flow/common/views.tcl,$(@D)/log_$$corner.txt); \
	done

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

ifeq ($(SLICE_VIEWS),none)
TOP_SLICE_LIB :=
TOP_SLICE_LEF :=
TOP_SLICE_LIBS :=
else
TOP_SLICE_LIB := $(SLICE_VIEWS)/$(SLICE)_SS.lib
TOP_SLICE_LEF := $(SLICE_VIEWS)/$(SLICE).lef
TOP_SLICE_LIBS := $(TOP_SLICE_LIB) $(SLICE_VIEWS)/$(SLICE)_TT.lib $(SLICE_VIEWS)/$(SLICE)_FF.lib
ifeq ($(SLICE_VIEWS),$(SLICE_DIR)/views)
$(TOP_SLICE_LIB) $(SLICE_VIEWS)/$(SLICE)_TT.lib $(SLICE_VIEWS)/$(SLICE)_FF.lib: $(SLICE_DIR)/views/$(SLICE).lef
endif
endif

synth-top: $(TOP_DIR)/synth/$(TOP).v

$(TOP_DIR)/synth/inputs.md5: $(KIT_RECORD) $(TOP_SLICE_LIB) FORCE
	$(call record_inputs,$(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP) $(TOP_SDC) $(SYNTH_SCRIPT) $(KIT_RECORD) $(TOP_SLICE_LIB),$(TOP))

$(TOP_DIR)/synth/$(TOP).v: $(TOP_DIR)/synth/inputs.md5
	DESIGN_NAME=$(TOP) PLATFORM_DIR=$(CURDIR)/$(KIT) NUM_CORES=$(THREADS) \
	RESULTS_DIR=$(@D) REPORTS_DIR=$(@D) SDC_FILE=$(TOP_SDC) SDC_INCLUDE_DIR=$(SDC_INCLUDE_DIR) \
	VERILOG_FILES="$(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)" SYNTH_BLACKBOXES=$(SLICE) \
	ADDITIONAL_LIBS="$(TOP_SLICE_LIB)" ADDITIONAL_LEFS="$(TOP_SLICE_LEF)" \
	$(call run_synth,$(@D)/synth.log)
	@cat $(@D)/synth_count.txt

top_env = $(pnr_env) PNR_HOOK=$(CURDIR)/$(PNR_HOOK_TOP) DESIGN_NAME=$(TOP) BLOCKS=$(SLICE) \
          BLOCK_VIEWS_DIR=$(CURDIR)/$(SLICE_VIEWS) SDC_ON_WIRES=1
top_check_env = $(top_env) BLOCK_VIEWS_DIR=$(CURDIR)/$(CHECK_VIEWS)

floorplan-top: $(TOP_DIR)/floorplan/$(TOP).odb

$(TOP_DIR)/floorplan/inputs.md5: $(TOP_DIR)/synth/$(TOP).v $(TOP_SLICE_LEF) FORCE
	$(call record_inputs,$< $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SDC) $(KIT_RECORD) flow/common/setup.tcl flow/common/scan_swap.tcl flow/top/2_floorplan.tcl,)

$(TOP_DIR)/floorplan/$(TOP).odb: $(TOP_DIR)/floorplan/inputs.md5
	$(top_env) NETLIST=$(TOP_DIR)/synth/$(TOP).v SDC_FILE=$(TOP_SDC) \
	STAGE_DIR=$(@D) $(call run_pnr,flow/top/2_floorplan.tcl,$(@D)/log.txt)

pdn-top: $(TOP_DIR)/pdn/$(TOP).odb

$(TOP_DIR)/pdn/inputs.md5: $(TOP_DIR)/floorplan/$(TOP).odb FORCE
	$(call record_inputs,$< $(KIT_RECORD) flow/common/setup.tcl flow/top/3_pdn.tcl,)

$(TOP_DIR)/pdn/$(TOP).odb: $(TOP_DIR)/pdn/inputs.md5
	$(top_env) INPUT_DB=$(TOP_DIR)/floorplan/$(TOP).odb \
	STAGE_DIR=$(@D) $(call run_pnr,flow/top/3_pdn.tcl,$(@D)/log.txt)

place-top: $(TOP_DIR)/place/$(TOP).odb

$(TOP_DIR)/place/inputs.md5: $(TOP_DIR)/pdn/$(TOP).odb FORCE
	$(call record_inputs,$< $(TOP_SDC) $(TOP_SLICE_LIB) $(KIT_RECORD) $(PNR_HOOK) $(PNR_HOOK_TOP) flow/common/setup.tcl flow/common/report.tcl flow/common/scan_stitch.tcl flow/top/masters.tcl flow/top/4_place.tcl,density=$(TOP_DENSITY) scan_order=$(TOP_SCAN_ORDER))

$(TOP_DIR)/place/$(TOP).odb: $(TOP_DIR)/place/inputs.md5
	$(top_env) INPUT_DB=$(TOP_DIR)/pdn/$(TOP).odb SDC_FILE=$(TOP_SDC) \
	PLACE_DENSITY=$(TOP_DENSITY) SCAN_ORDER=$(TOP_SCAN_ORDER) STAGE_DIR=$(@D) $(call run_pnr,flow/top/4_place.tcl,$(@D)/log.txt)
	@cat $(@D)/place_figures.txt

cts-top: $(TOP_DIR)/cts/$(TOP).odb

$(TOP_DIR)/cts/inputs.md5: $(TOP_DIR)/place/$(TOP).odb FORCE
	$(call record_inputs,$< $(TOP_SDC) $(TOP_SLICE_LIBS) $(KIT_RECORD) $(PNR_HOOK) $(PNR_HOOK_TOP) flow/common/setup.tcl flow/common/report.tcl flow/top/masters.tcl flow/top/5_cts.tcl,east_branch=$(EAST_BRANCH))

$(TOP_DIR)/cts/$(TOP).odb: $(TOP_DIR)/cts/inputs.md5
	$(top_env) INPUT_DB=$(TOP_DIR)/place/$(TOP).odb SDC_FILE=$(TOP_SDC) CORNERS="$(REPAIR_CORNERS)" EAST_BRANCH=$(EAST_BRANCH) \
	STAGE_DIR=$(@D) $(call run_pnr,flow/top/5_cts.tcl,$(@D)/log.txt)
	@cat $(@D)/cts_corners.txt

# Global route stops on overflow, so a run can be judged from its own
# database before detailed routing.
route-global-top: $(TOP_DIR)/route_global/$(TOP).odb

$(TOP_DIR)/route_global/inputs.md5: $(TOP_DIR)/cts/$(TOP).odb FORCE
	$(call record_inputs,$< $(TOP_SDC) $(TOP_SLICE_LIBS) $(KIT_RECORD) $(PNR_HOOK) $(PNR_HOOK_TOP) flow/common/setup.tcl flow/common/report.tcl flow/top/masters.tcl flow/top/6_global_route.tcl,)

$(TOP_DIR)/route_global/$(TOP).odb: $(TOP_DIR)/route_global/inputs.md5
	$(top_env) INPUT_DB=$(TOP_DIR)/cts/$(TOP).odb SDC_FILE=$(TOP_SDC) CORNERS="$(REPAIR_CORNERS)" \
	STAGE_DIR=$(@D) $(call run_pnr,flow/top/6_global_route.tcl,$(@D)/log.txt)
	@cat $(@D)/overflow.txt $(@D)/global_repair_corners.txt

route-top: $(TOP_DIR)/route/$(TOP).odb

$(TOP_DIR)/route/inputs.md5: $(TOP_DIR)/route_global/$(TOP).odb FORCE
	$(call record_inputs,$< $(TOP_SDC) $(TOP_SLICE_LIBS) $(KIT_RECORD) $(PNR_HOOK) $(PNR_HOOK_TOP) flow/common/setup.tcl flow/common/report.tcl flow/top/7_detail_route.tcl,)

$(TOP_DIR)/route/$(TOP).odb: $(TOP_DIR)/route/inputs.md5
	$(top_env) INPUT_DB=$(TOP_DIR)/route_global/$(TOP).odb SDC_FILE=$(TOP_SDC) CORNERS="$(REPAIR_CORNERS)" \
	STAGE_DIR=$(@D) $(call run_pnr,flow/top/7_detail_route.tcl,$(@D)/log.txt)
	@cat $(@D)/route_figures.txt

eco-top: $(TOP_DIR)/eco/$(TOP).odb

$(TOP_DIR)/eco/inputs.md5: $(TOP_DIR)/route/$(TOP).odb FORCE
	$(call record_inputs,$< $(TOP_SDC) $(TOP_SLICE_LIBS) $(KIT_RECORD) $(PNR_HOOK) $(PNR_HOOK_TOP) flow/common/setup.tcl flow/common/report.tcl flow/common/eco.tcl flow/common/port_paths.tcl flow/common/extract.tcl,hold_margin=$(TOP_ECO_HOLD_MARGIN) setup_margin=$(TOP_ECO_SETUP_MARGIN) corners=$(ECO_CORNERS) early_blocks=$(TOP_ECO_EARLY_BLOCKS) block_in=$(TOP_ECO_BLOCK_IN_MARGIN) late=$(TOP_ECO_LATE_CAPTURE) port_chains=$(TOP_ECO_PORT_CHAINS) slvt_logic=$(TOP_ECO_SLVT_LOGIC) port_setup=$(TOP_ECO_PORT_SETUP_MARGIN) port_hold=$(TOP_ECO_PORT_HOLD_MARGIN) removal=$(TOP_ECO_REMOVAL_SETUP_MARGIN))

$(TOP_DIR)/eco/$(TOP).odb: $(TOP_DIR)/eco/inputs.md5
	$(top_env) INPUT_DB=$(TOP_DIR)/route/$(TOP).odb SDC_FILE=$(TOP_SDC) CORNERS="$(ECO_CORNERS)" \
	TOP_LAYER=M7 ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	ECO_EARLY_BLOCKS=$(TOP_ECO_EARLY_BLOCKS) ECO_BLOCK_IN_MARGIN=$(TOP_ECO_BLOCK_IN_MARGIN) ECO_LATE_CAPTURE=$(TOP_ECO_LATE_CAPTURE) \
	ECO_PORT_CHAINS=$(TOP_ECO_PORT_CHAINS) ECO_SLVT_LOGIC=$(TOP_ECO_SLVT_LOGIC) ECO_PORT_SETUP_MARGIN=$(TOP_ECO_PORT_SETUP_MARGIN) ECO_PORT_HOLD_MARGIN=$(TOP_ECO_PORT_HOLD_MARGIN) \
	ECO_REMOVAL_SETUP_MARGIN=$(TOP_ECO_REMOVAL_SETUP_MARGIN) STAGE_DIR=$(@D) $(call run_pnr,flow/common/eco.tcl,$(@D)/log.txt)
	@cat $(@D)/eco_figures.txt

finish-top: $(TOP_DIR)/layout/$(TOP).gds

$(TOP_DIR)/layout/inputs.md5: $(TOP_DIR)/eco/$(TOP).odb FORCE
	$(call record_inputs,$< $(TOP_SDC) $(TOP_SLICE_LIBS) $(KIT_RECORD) flow/common/setup.tcl flow/common/report.tcl flow/common/finish.tcl flow/common/extract.tcl scripts/stream_gds.py,)

$(TOP_DIR)/layout/$(TOP).odb: $(TOP_DIR)/layout/inputs.md5
	$(top_env) INPUT_DB=$(TOP_DIR)/eco/$(TOP).odb SDC_FILE=$(TOP_SDC) CORNERS="$(REPAIR_CORNERS)" \
	STAGE_DIR=$(@D) $(call run_pnr,flow/common/finish.tcl,$(@D)/log.txt)
	@cat $(@D)/final_corners.txt

# The slice goes in as its routed GDS
TOP_SLICE_GDS := $(SLICE_DIR)/layout/$(SLICE).gds

$(TOP_DIR)/layout/$(TOP).gds: $(TOP_DIR)/layout/$(TOP).odb $(TOP_SLICE_GDS)
	$(PYTHON_EXE) scripts/stream_gds.py --def $(TOP_DIR)/layout/$(TOP).def --kit $(KIT) \
	  --lef $(TOP_SLICE_LEF) $(addprefix --gds ,$(TOP_SLICE_GDS)) \
	  --out $@ > $(@D)/stream.log 2>&1 || { cat $(@D)/stream.log; exit 1; }

# ----------------------------------------------------------------------
# Hand-off views and pictures
# ----------------------------------------------------------------------

HANDOFF ?= $(BUILD)/handoff

# Top views: the slice's recipe on the routed top, with every slice view
TOP_VIEW_DIR ?= $(TOP_DIR)/views
TOP_VIEW_SDC := $(TOP_VIEW_DIR)/views.sdc

views-top: $(TOP_VIEW_DIR)/$(TOP).lef

# Link ports whose arcs are timed again at the slews and loads that the
# constraints give them, and the driving cells that span the data slews
# about the constraints' own driver, which is added to them
TOP_TABLE_PORTS   := post_* res_* unx_* hdr_*
TOP_TABLE_DRIVERS := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                     BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

$(TOP_VIEW_DIR)/inputs.md5: $(TOP_DIR)/layout/$(TOP).odb $(CHECK_VIEWS)/$(SLICE).lef FORCE
	$(call record_inputs,$< $(TOP_SDC) $(KIT_RECORD) $(CHECK_VIEWS)/$(SLICE).lef $(foreach corner,$(VIEW_CORNERS),$(CHECK_VIEWS)/$(SLICE)_$(corner).lib) flow/common/setup.tcl flow/common/views.tcl flow/common/extract.tcl flow/common/port_tables.tcl scripts/port_tables.py scripts/check_handoff_arcs.py,source=layout "ports=$(TOP_TABLE_PORTS)" "drivers=$(TOP_TABLE_DRIVERS)")

$(TOP_VIEW_SDC): $(TOP_VIEW_DIR)/inputs.md5
	grep -v 'set_driving_cell' $(TOP_SDC) > $@

# The model writer's own grid is coarse about the outside's slews and
# loads, and it lifts each late clock-to-output table by its largest
# interpolation error (0.8 to 1.8 ps at SS). The link ports' setup, hold
# and clock-to-output tables are therefore timed again on the routed top,
# from the finish stage's SPEF, with the constraints' slews and loads
# among their points. Each corner in sessions of its own.
port_tables_env = $(top_check_env) NUM_CORES=4 INPUT_DB=$(TOP_DIR)/layout/$(TOP).odb SPEF_FILE=$(TOP_DIR)/layout/$(TOP).spef

$(TOP_VIEW_DIR)/$(TOP).lef: $(TOP_VIEW_DIR)/inputs.md5 $(TOP_VIEW_SDC)
	for corner in $(VIEW_CORNERS); do \
	  $(top_check_env) INPUT_DB=$(TOP_DIR)/layout/$(TOP).odb VIEW_SDC=$(TOP_VIEW_SDC) VIEW_SOURCE=layout \
	  CORNER=$$corner STAGE_DIR=$(@D) $(call run_pnr,flow/common/views.tcl,$(@D)/log_$$corner.txt); \
	  mv $(@D)/$(TOP)_$$corner.lib $(@D)/$(TOP)_$$corner.written.lib; \
	  $(port_tables_env) CORNER=$$corner STEP=outside SDC_FILE=$(TOP_SDC) RESULT_FILE=$(@D)/outside_$$corner.txt \
	    $(call run_pnr,flow/common/port_tables.tcl,$(@D)/log_outside_$$corner.txt) \
	    || { tail -n 20 $(@D)/log_outside_$$corner.txt; exit 1; }; \
	  python3 scripts/port_tables.py plan --liberty $(@D)/$(TOP)_$$corner.written.lib --outside $(@D)/outside_$$corner.txt \
	    --sdc $(TOP_SDC) --drivers $(TOP_TABLE_DRIVERS) --ports $(foreach pattern,$(TOP_TABLE_PORTS),'$(pattern)') \
	    --plan $(@D)/plan_$$corner.txt --axes $(@D)/axes_$$corner.json; \
	  $(port_tables_env) CORNER=$$corner STEP=tables SDC_FILE=$(TOP_VIEW_SDC) PLAN_FILE=$(@D)/plan_$$corner.txt \
	    RESULT_FILE=$(@D)/tables_$$corner.txt $(call run_pnr,flow/common/port_tables.tcl,$(@D)/log_tables_$$corner.txt) \
	    || { tail -n 20 $(@D)/log_tables_$$corner.txt; exit 1; }; \
	  python3 scripts/port_tables.py write --liberty $(@D)/$(TOP)_$$corner.written.lib --axes $(@D)/axes_$$corner.json \
	    --results $(@D)/tables_$$corner.txt --output $(@D)/$(TOP)_$$corner.lib; \
	done

# Hand-off set of one level: $(call handoff_level,level,layout folder,view folder)
# The SPEF of each corner is the one its Liberty was written from. The
# kit's extraction rules hold one RC corner, so the three carry the same
# parasitics.
define handoff_level
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp $(2)/$(1).gds $(2)/$(1).v $(3)/$(1).lef $(HANDOFF)/$(1)/
	for corner in $(VIEW_CORNERS); do \
	  cp $(3)/$(1)_$$corner.lib $(3)/$(1)_$$corner.spef $(HANDOFF)/$(1)/; \
	done
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(HANDOFF)/$(1)/
	cd $(HANDOFF)/$(1) && find . -type f ! -name MANIFEST -printf '%P\n' | LC_ALL=C sort | \
	  while read -r name; do \
	    printf '%s  %12d  %s\n' "$$(sha256sum "$$name" | cut -d' ' -f1)" "$$(stat -c %s "$$name")" "$$name"; \
	  done > MANIFEST
	@cat $(HANDOFF)/$(1)/MANIFEST
endef

# The ECO's hand-off names its own stages and folders here
HANDOFF_DEPS         ?= finish-slice finish-top views-slice views-top
HANDOFF_SLICE_LAYOUT ?= $(SLICE_DIR)/layout
HANDOFF_SLICE_VIEWS  ?= $(SLICE_DIR)/views
HANDOFF_TOP_LAYOUT   ?= $(TOP_DIR)/layout

handoff: $(HANDOFF_DEPS)
	$(call handoff_level,$(SLICE),$(HANDOFF_SLICE_LAYOUT),$(HANDOFF_SLICE_VIEWS))
	$(call handoff_level,$(TOP),$(HANDOFF_TOP_LAYOUT),$(TOP_VIEW_DIR))

# Top Liberty at the east ports against the routed top's own timing at
# every corner, from the finish stage's SPEF and the functional
# constraints. Every corner runs, and any miss fails the check.
HANDOFF_CHECK ?= $(BUILD)/handoff_check
EAST_PORTS    := post_* res_* unx_*

.PHONY: check-handoff check-handoff-selftest

check-handoff: handoff
	rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  if $(top_check_env) NUM_CORES=4 CORNER=$$corner INPUT_DB=$(TOP_DIR)/layout/$(TOP).odb SPEF_FILE=$(TOP_DIR)/layout/$(TOP).spef \
	       SDC_FILE=$(TOP_SDC) PORTS="$(EAST_PORTS)" REPORT_FILE=$(HANDOFF_CHECK)/east_ports_$$corner.rpt \
	       $(call run_pnr,scripts/east_port_paths.tcl,$(HANDOFF_CHECK)/log_$$corner.txt); then \
	    python3 scripts/check_handoff_arcs.py --liberty $(HANDOFF)/$(TOP)/$(TOP)_$$corner.lib \
	      --report $(HANDOFF_CHECK)/east_ports_$$corner.rpt --sdc $(TOP_SDC) --ports '(post|res|unx)_.*' \
	      --result $(HANDOFF_CHECK)/east_arcs_$$corner.txt > /dev/null || status=1; \
	    echo "corner $$corner"; \
	    grep -m 20 -E '^MISS' $(HANDOFF_CHECK)/east_arcs_$$corner.txt || true; \
	    grep -E '^(compared|worst|PASS|FAIL)' $(HANDOFF_CHECK)/east_arcs_$$corner.txt || true; \
	  else \
	    tail -n 20 $(HANDOFF_CHECK)/log_$$corner.txt; echo "FAIL  $$corner report did not finish"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS  check-handoff"; else echo "FAIL  check-handoff"; fi; \
	exit $$status

# The same comparison on copies spoilt on purpose, which must fail
check-handoff-selftest:
	python3 scripts/check_handoff_selftest.py --liberty $(HANDOFF)/$(TOP)/$(TOP)_SS.lib \
	  --report $(HANDOFF_CHECK)/east_ports_SS.rpt --sdc $(TOP_SDC) --out $(HANDOFF_CHECK)/selftest

# The check's differences split by cause: the Liberty's output tables
# against the routed top at their own points, interpolation, the port
# driver, the timer's own reading of the Liberty, and the input arcs at
# grid slews. It reads the report of the last check-handoff run.
HANDOFF_TRACE := $(BUILD)/handoff_trace
TRACE_GRID    := 0 40 80
trace_arcs    = python3 scripts/trace_handoff_arcs.py $(1) --liberty $(HANDOFF)/$(TOP)/$(TOP)_SS.lib \
  --report $(HANDOFF_CHECK)/east_ports_SS.rpt --sdc $(TOP_SDC) --ports '(post|res|unx)_.*'
trace_env     = $(top_env) CORNER=SS INPUT_DB=$(TOP_DIR)/layout/$(TOP).odb SPEF_FILE=$(TOP_DIR)/layout/$(TOP).spef

.PHONY: trace-handoff

trace-handoff: handoff
	@test -f $(HANDOFF_CHECK)/east_ports_SS.rpt || { echo "trace-handoff: no report, run check-handoff first"; exit 1; }
	rm -rf $(HANDOFF_TRACE) && mkdir -p $(HANDOFF_TRACE)
	$(call trace_arcs,prepare) --views-sdc $(TOP_VIEW_SDC) --grid $(TRACE_GRID) --out $(HANDOFF_TRACE)
	$(trace_env) SDC_FILE=$(TOP_VIEW_SDC) POINTS_FILE=$(HANDOFF_TRACE)/points.txt RESULT_FILE=$(HANDOFF_TRACE)/points_SS.txt \
	  $(call run_pnr,scripts/east_port_points.tcl,$(HANDOFF_TRACE)/log_points.txt) \
	  || { tail -n 20 $(HANDOFF_TRACE)/log_points.txt; exit 1; }
	for slew in $(TRACE_GRID); do \
	  $(trace_env) SDC_FILE=$(HANDOFF_TRACE)/grid_$$slew.sdc PORTS="$(EAST_PORTS)" REPORT_FILE=$(HANDOFF_TRACE)/grid_$$slew.rpt \
	    $(call run_pnr,scripts/east_port_paths.tcl,$(HANDOFF_TRACE)/log_grid_$$slew.txt) \
	    || { tail -n 20 $(HANDOFF_TRACE)/log_grid_$$slew.txt; exit 1; }; \
	done
	LIBERTY_FILE=$(HANDOFF)/$(TOP)/$(TOP)_SS.lib WRAPPER_FILE=$(HANDOFF_TRACE)/wrapper.v WRAPPER_NAME=$(TOP)_wrapper \
	  SDC_FILE=$(HANDOFF_TRACE)/readback.sdc PORT_PATTERN='^(post|res|unx)_' RESULT_FILE=$(HANDOFF_TRACE)/readback_SS.txt \
	  $(call run_pnr,scripts/model_readback.tcl,$(HANDOFF_TRACE)/log_readback.txt) \
	  || { tail -n 20 $(HANDOFF_TRACE)/log_readback.txt; exit 1; }
	$(call trace_arcs,report) --points $(HANDOFF_TRACE)/points_SS.txt --readback $(HANDOFF_TRACE)/readback_SS.txt \
	  $(foreach slew,$(TRACE_GRID),--grid-report $(slew)=$(HANDOFF_TRACE)/grid_$(slew).rpt) --result $(HANDOFF_TRACE)/trace.txt

# Layout pictures from each level's routed DEF, drawn by OpenROAD
PICTURES := $(BUILD)/pictures

draw_layout = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(CURDIR)/$(KIT) BLOCK_VIEWS_DIR=$(CURDIR)/$(SLICE_VIEWS) \
  LEVEL=$(1) DEF_FILE=$(2) PICTURE=$(PICTURES)/$(1).png \
  openroad -no_init -no_splash -exit flow/common/draw_layout.tcl > $(PICTURES)/$(1).log 2>&1 \
  || { cat $(PICTURES)/$(1).log; exit 1; }

pictures: $(SLICE_DIR)/layout/$(SLICE).odb $(TOP_DIR)/layout/$(TOP).odb
	mkdir -p $(PICTURES)
	$(call draw_layout,slice,$(SLICE_DIR)/layout/$(SLICE).def)
	$(call draw_layout,top,$(TOP_DIR)/layout/$(TOP).def)
	@ls -l $(PICTURES)/*.png

# ----------------------------------------------------------------------
# Whole-die DRC
# ----------------------------------------------------------------------

# The kit's KLayout deck over each level's GDS in tiles, markers per rule
# and class (own drawing or stock kit cells) in
# build/drc/<level>/drc_counts.txt. The stage finds markers for the flow;
# sign-off stays the judge. It fails on a marker in the own drawing. The
# deck sets its own thread count and reads no variable for it, so the
# script fails when DRC_THREADS differs; each tile runs on one thread.
DRC_DECK    := $(KIT)/drc/asap7.lydrc
DRC_DIR     := $(BUILD)/drc
DRC_THREADS := 8

# Tiles and jobs. A tile's run time grows faster than its area on the
# slice (15 um tiles 44 s, 20 um 116 s on the same rows), and about as
# fast at the top, where the halo weighs more, so the top's tiles are
# larger. The halo is twice the deck's largest rule distance (1 um, M8.S.8
# and M9.S.8).
DRC_SLICE_TILE ?= 10
DRC_TOP_TILE   ?= 15
DRC_HALO       ?= 2
DRC_JOBS       ?= 6

# The top's run leaves the slice interiors to the slice's run, but for a
# band inside each slice edge, and checks its own layers over them (M5 and
# above) in larger tiles.
DRC_BAND         ?= 3
DRC_UPPER_LAYERS ?= m5,v5,m6,v6,m7,v7,m8,v8,m9,v9,pad
DRC_UPPER_TILE   ?= 40

# Time limits (s) of a whole level and of one tile's run. The slice's wide
# tile took 1,081 s on the release 1.1 slice and 1,959 s on the release 1.4
# slice, whose make signoff run stopped it at the earlier limit of 1,800 s.
DRC_SLICE_TIMEOUT ?= 4800
DRC_TOP_TIMEOUT   ?= 4800
DRC_TILE_TIMEOUT  ?= 3600

# ACTIVE.LUP.1 sizes every device by 30 um. The slice runs it alone, flat,
# in one wide tile over the whole die (its first statement took 8.5
# minutes), next to the other tiles. The top leaves it out, since its
# checked region would need about 15 such tiles.
DRC_LUP_RULE  := ACTIVE.LUP.1
DRC_WIDE_TILE ?= 140

run_drc = $(PYTHON_EXE) scripts/run_drc.py --deck $(DRC_DECK) --threads $(DRC_THREADS) --kit-gds $(KIT)/gds \
  --halo $(DRC_HALO) --jobs $(DRC_JOBS) --tile-timeout $(DRC_TILE_TIMEOUT)

# Both read the GDS as it stands and fail when it is missing, so a DRC
# run never starts a rebuild of the flow. The top reads the slice run's
# markers to name those that it repeats, so drc-slice runs first.
drc-slice:
	$(run_drc) --timeout $(DRC_SLICE_TIMEOUT) --gds $(SLICE_DIR)/layout/$(SLICE).gds --top $(SLICE) --out $(DRC_DIR)/slice \
	  --tile $(DRC_SLICE_TILE) --wide-rule $(DRC_LUP_RULE) --wide-tile $(DRC_WIDE_TILE)

drc-top:
	$(run_drc) --timeout $(DRC_TOP_TIMEOUT) --gds $(TOP_DIR)/layout/$(TOP).gds --top $(TOP) --out $(DRC_DIR)/top \
	  --tile $(DRC_TOP_TILE) --skip-rule $(DRC_LUP_RULE) --block $(SLICE) --band $(DRC_BAND) \
	  --upper-layers $(DRC_UPPER_LAYERS) --upper-tile $(DRC_UPPER_TILE) --block-report $(DRC_DIR)/slice/$(SLICE).lyrdb

# The stage on made-up dies and spoilt tile runs
drc-selftest:
	$(PYTHON_EXE) scripts/check_drc_selftest.py --deck $(DRC_DECK) --kit-gds $(KIT)/gds --jobs $(DRC_JOBS) --out $(DRC_DIR)/selftest

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Floorplan and scan targets on the placed DEF of each level
check-floorplan: $(SLICE_DIR)/place/$(SLICE).odb $(TOP_DIR)/place/$(TOP).odb
	$(pnr_env) LEVEL=slice DEF_FILE=$(SLICE_DIR)/place/$(SLICE).def FLOORPLAN_LOG=$(SLICE_DIR)/floorplan/log.txt \
	$(call run_pnr,scripts/check_floorplan.tcl,$(SLICE_DIR)/check_floorplan.log) || { cat $(SLICE_DIR)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(SLICE_DIR)/check_floorplan.log
	$(top_env) LEVEL=top DEF_FILE=$(TOP_DIR)/place/$(TOP).def \
	$(call run_pnr,scripts/check_floorplan.tcl,$(TOP_DIR)/check_floorplan.log) || { cat $(TOP_DIR)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(TOP_DIR)/check_floorplan.log

# Every netlist of the build by default; the ECO names its own
REBANK_NETLISTS ?=

check-rebank: handoff
	bash scripts/check_rebank.sh $(REBANK_NETLISTS)

# Clock arrival and insertion delay at the port registers of each mode
# and corner. The database is the routed and repaired layout unless
# MEASURE_DB names another, such as a clock tree stage's.
MEASURE_DB      ?= $(TOP_DIR)/layout/$(TOP).odb
MEASURE_DIR     ?= $(dir $(MEASURE_DB))clocks
MEASURE_CORNERS ?= SS TT FF

measure-clocks:
	mkdir -p $(MEASURE_DIR)
	status=0; \
	for mode in func shift; do \
	  rm -f $(MEASURE_DIR)/clocks_$$mode.txt; \
	  $(top_check_env) INPUT_DB=$(MEASURE_DB) SDC_FILE=constraints/$(TOP)_$$mode.sdc MODE=$$mode \
	  CORNERS="$(MEASURE_CORNERS)" STAGE_DIR=$(MEASURE_DIR) REPORT_FILE=$(MEASURE_DIR)/clocks_$$mode.txt \
	  $(call run_pnr,scripts/measure_clocks.tcl,$(MEASURE_DIR)/log_$$mode.txt) || status=1; \
	  if [ -s $(MEASURE_DIR)/clocks_$$mode.txt ]; then cat $(MEASURE_DIR)/clocks_$$mode.txt; \
	  else tail -n 5 $(MEASURE_DIR)/log_$$mode.txt; echo "FAIL  $$mode wrote no report"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS  measure-clocks"; else echo "FAIL  measure-clocks"; fi; \
	exit $$status

model:
	bash scripts/run_models.sh

clean:
	rm -rf $(SLICE_DIR) $(TOP_DIR)

FORCE:

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# Every testbench run in the four-state simulator, the stamp wrap runs too.
# The file lists and the folder can name another copy of the sources.
SIM_RUNS      ?= workload wildcard backpressure order compaction config full tail \
                 reset_core reset_fabric reset_both wrap handshake reset_edges renumber_wrap \
                 renumber_race queue_wait
SIM_DIR       ?= $(BUILD)/sim
SIM_LIST      ?= tb/tmu_tb.f
SIM_RESET_LIST ?= tb/tmu_reset_tb.f

# The runs renumber_race and queue_wait stand for the sweeps of race-sim
# and queue-sim
sim: reset-sim
	@mkdir -p $(SIM_DIR)
	@failed=0; for run in $(SIM_RUNS); do \
	  if [ $$run = renumber_race ]; then \
	    $(MAKE) --no-print-directory race-sim SIM_DIR=$(SIM_DIR) SIM_LIST=$(SIM_LIST) || failed=1; \
	    continue; \
	  fi; \
	  if [ $$run = queue_wait ]; then \
	    $(MAKE) --no-print-directory queue-sim SIM_DIR=$(SIM_DIR) SIM_LIST=$(SIM_LIST) || failed=1; \
	    continue; \
	  fi; \
	  log=$(SIM_DIR)/$$run.log; \
	  if $(call run_sim,$(SIM_LIST),tmu_tb,1,$(SIM_RTL_FLAGS) +test=$$run +period_ns=0.74074,$$log) \
	     && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS  $$run"; \
	  else \
	    echo "FAIL  $$run ($$log)"; failed=1; \
	  fi; \
	done; exit $$failed

# Renumbering race, one run a trigger offset in core cycles and header
# lead in fabric cycles, RACE_JOBS at a time. The two leads put the header's
# crossing at two phases of the core clock. Each run writes its log and its
# exit status, so that a run that crashed, stopped on an assertion or never
# started fails.
RACE_OFFSETS ?= $(shell seq -4 20)
RACE_LEADS   ?= 8 9
RACE_JOBS    ?= 6
RACE_DIR      = $(SIM_DIR)/race

.PHONY: race-sim

race-sim:
	@[ -n "$(strip $(RACE_OFFSETS))" ] && [ -n "$(strip $(RACE_LEADS))" ] \
	  || { echo "FAIL  renumber_race: no offsets or leads"; exit 1; }
	@mkdir -p $(RACE_DIR)
	@rm -f $(RACE_DIR)/offset_*.log $(RACE_DIR)/offset_*.status
	@printf '%s %s\n' $(foreach lead,$(RACE_LEADS),$(foreach offset,$(RACE_OFFSETS),$(offset) $(lead))) \
	  | xargs -n 2 -P $(RACE_JOBS) sh -c \
	  '$(call run_sim,$(SIM_LIST),tmu_tb,1,$(SIM_RTL_FLAGS) +test=renumber_race +race_offset=$${0} +race_lead=$${1} +period_ns=0.74074,$(RACE_DIR)/offset_$${0}_lead_$${1}.log); echo $$? > $(RACE_DIR)/offset_$${0}_lead_$${1}.status'
	@failed=0; for lead in $(RACE_LEADS); do for offset in $(RACE_OFFSETS); do \
	  run=offset_$${offset}_lead_$$lead; log=$(RACE_DIR)/$$run.log; \
	  if [ "$$(cat $(RACE_DIR)/$$run.status 2>/dev/null)" = 0 ] \
	     && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS  renumber_race offset $$offset lead $$lead"; \
	  else \
	    echo "FAIL  renumber_race offset $$offset lead $$lead ($$log)"; failed=1; \
	  fi; \
	done; done; exit $$failed

# Post held behind a full insert queue, one run a header lead in core
# cycles, QUEUE_JOBS at a time. Each run loops over the fillers in front
# of the receive and their start after the long search's header, from a
# core reset each. A run passes only with its summary line, at least one
# case within the guarantee, and no such case failed.
QUEUE_LEADS  ?= 40 41 42 43 44
QUEUE_CASES  ?= +queue_posts_min=8 +queue_posts_max=20 +queue_start_min=0 +queue_start_max=24
QUEUE_JOBS   ?= 6
QUEUE_DIR     = $(SIM_DIR)/queue

.PHONY: queue-sim

queue-sim:
	@[ -n "$(strip $(QUEUE_LEADS))" ] || { echo "FAIL  queue_wait: no leads"; exit 1; }
	@mkdir -p $(QUEUE_DIR)
	@rm -f $(QUEUE_DIR)/lead_*.log $(QUEUE_DIR)/lead_*.status
	@printf '%s\n' $(QUEUE_LEADS) | xargs -n 1 -P $(QUEUE_JOBS) sh -c \
	  '$(call run_sim,$(SIM_LIST),tmu_tb,1,$(SIM_RTL_FLAGS) +test=queue_wait $(QUEUE_CASES) +queue_lead_min=$${0} +queue_lead_max=$${0} +period_ns=0.74074,$(QUEUE_DIR)/lead_$${0}.log); echo $$? > $(QUEUE_DIR)/lead_$${0}.status'
	@failed=0; for lead in $(QUEUE_LEADS); do \
	  log=$(QUEUE_DIR)/lead_$$lead.log; \
	  summary=$$(sed -n 's/^NOTE queue wait: //p' $$log 2>/dev/null || true); \
	  if [ "$$(cat $(QUEUE_DIR)/lead_$$lead.status 2>/dev/null)" = 0 ] && [ -n "$$summary" ] \
	     && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS  queue_wait lead $$lead ($$summary)"; \
	  else \
	    echo "FAIL  queue_wait lead $$lead ($$log$${summary:+: $$summary})"; failed=1; \
	  fi; \
	done; exit $$failed

# No control output unknown after the resets, from an all-unknown start
reset-sim:
	@mkdir -p $(SIM_DIR)
	@if $(call run_sim,$(SIM_RESET_LIST),tmu_reset_tb,1,,$(SIM_DIR)/reset.log) \
	   && grep -q '^BENCH PASS' $(SIM_DIR)/reset.log; then \
	  echo "PASS  reset"; \
	else \
	  echo "FAIL  reset ($(SIM_DIR)/reset.log)"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Bench probe: reserved-tag cases on two wrong slice compares
# ----------------------------------------------------------------------

# Copy "removed" holds the compare without the reserved-tag rule (tag
# wildcard | tags equal), copy "wrong" the form tags equal | wildcard &
# ~key[23]. Each case holds a tag wildcard that stores the reserved tag of
# one of its headers, so both forms take it and every case must fail on
# both copies, and so must the workload's reserved headers. The probe
# passes only when each case prints exactly one line, FAIL, on each copy,
# no other case line is printed, and each run ends in BENCH FAIL.
PROBE_DIR      := $(BUILD)/probe
PROBE_REMOVED  ?= tests/probe/reserved_rule_removed.patch
PROBE_WRONG    ?= tests/probe/reserved_wrong_rule.patch
PROBE_RUNS     := wildcard workload
PROBE_CASES    := tag_wildcard both_wildcards decoy_ffffff decoy_800000 boundary exact_reserved older_wildcard

# $(call source_copy,folder,patch): a fresh copy of rtl/, model/ and tb/
# in folder with one patch applied exactly (no fuzz)
define source_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl model tb $(1)/
	patch -p1 -d $(1) --fuzz=0 --forward --batch --no-backup-if-mismatch -s < $(2) \
	  || { echo "patch $(2) does not apply"; exit 1; }
	for list in tmu_tb tmu_reset_tb; do \
	  sed '/^[+-]/!s|^|$(1)/|' tb/$$list.f > $(1)/tb/$$list.f; \
	done
endef

# $(call probe_copy,copy): simulate one copy, whose runs must fail, then
# check its logs
define probe_copy
	-@$(MAKE) --no-print-directory sim SIM_RUNS="$(PROBE_RUNS)" SIM_DIR=$(PROBE_DIR)/$(1)/sim \
	  SIM_LIST=$(PROBE_DIR)/$(1)/src/tb/tmu_tb.f SIM_RESET_LIST=$(PROBE_DIR)/$(1)/src/tb/tmu_reset_tb.f
	@status=0; log=$(PROBE_DIR)/$(1)/sim/wildcard.log; \
	for case in $(PROBE_CASES); do \
	  lines=$$(grep -c "^reserved case $$case " $$log); \
	  if [ "$$lines" = 1 ] && grep -q "^reserved case $$case FAIL" $$log; then \
	    echo "PROBE $(1) $$case FAIL as predicted"; \
	  else \
	    echo "PROBE $(1) $$case not failed as predicted: $$(grep "^reserved case $$case " $$log | cut -c1-60)"; status=1; \
	  fi; \
	done; \
	if [ "$$(grep -c '^reserved case ' $$log)" != "$(words $(PROBE_CASES))" ]; then \
	  echo "PROBE $(1) $$(grep -c '^reserved case ' $$log) case lines, $(words $(PROBE_CASES)) predicted"; status=1; \
	fi; \
	for run in $(PROBE_RUNS); do \
	  if grep -q '^BENCH FAIL' $(PROBE_DIR)/$(1)/sim/$$run.log; then \
	    echo "PROBE $(1) $$run BENCH FAIL as predicted"; \
	  else \
	    echo "PROBE $(1) $$run did not end in BENCH FAIL"; status=1; \
	  fi; \
	done; \
	echo $$status > $(PROBE_DIR)/$(1)/status
endef

.PHONY: bench-probe

bench-probe:
	rm -rf $(PROBE_DIR)
	$(call source_copy,$(PROBE_DIR)/removed/src,$(PROBE_REMOVED))
	$(call source_copy,$(PROBE_DIR)/wrong/src,$(PROBE_WRONG))
	$(call probe_copy,removed)
	$(call probe_copy,wrong)
	@if [ "$$(cat $(PROBE_DIR)/removed/status)" = 0 ] && [ "$$(cat $(PROBE_DIR)/wrong/status)" = 0 ]; then \
	  echo "PROBE PASS"; \
	else \
	  echo "PROBE FAIL"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------

.PHONY: scan-sim-slice scan-sim-top flat-timing cell-mix

OWN_DIR ?= $(BUILD)/owncheck

# Routed netlists, with the chain reports of the stitch at placement.
# Each run copies them into its own folder first, since another run may
# rewrite the stage meanwhile.
SCAN_SLICE_STAGE   ?= $(SLICE_DIR)/place
SCAN_TOP_STAGE     ?= $(TOP_DIR)/place
SCAN_SLICE_NETLIST ?= $(SLICE_DIR)/layout/$(SLICE).v
SCAN_TOP_NETLIST   ?= $(TOP_DIR)/layout/$(TOP).v
SCAN_SEED          ?= 1
SCAN_MODELS        := model/cells/fakeram7_128x64.sv model/cells/fakeram7_256x32.sv

# $(call scan_sim,level,netlists,plusargs)
define scan_sim
	rm -rf $(OWN_DIR)/scan_$(1) && mkdir -p $(OWN_DIR)/scan_$(1)
	cp $(SCAN_SLICE_NETLIST) $(OWN_DIR)/scan_$(1)/$(SLICE).v
	cp $(SCAN_SLICE_STAGE)/scan_chains.rpt $(OWN_DIR)/scan_$(1)/$(SLICE)_chains.rpt
	$(if $(filter top,$(1)),cp $(SCAN_TOP_NETLIST) $(OWN_DIR)/scan_$(1)/$(TOP).v)
	$(if $(filter top,$(1)),cp $(SCAN_TOP_STAGE)/scan_chains.rpt $(OWN_DIR)/scan_$(1)/$(TOP)_chains.rpt)
	python3 scripts/scan_sim_files.py --level $(1) --kit $(KIT)/verilog/stdcell \
	  $(addprefix --model ,$(SCAN_MODELS)) $(addprefix --netlist $(OWN_DIR)/scan_$(1)/,$(2)) \
	  --bench tb/tmu_scan_tb.sv --out $(OWN_DIR)/scan_$(1)
	@log=$(OWN_DIR)/scan_$(1)/sim.log; \
	if $(call run_sim,$(OWN_DIR)/scan_$(1)/files.f,tmu_scan_tb,$(SCAN_SEED),$(SIM_NETLIST_FLAGS) $(3),$$log) \
	   && grep -q '^BENCH PASS' $$log; then \
	  sed -n '/^scan level/,/^BENCH/p' $$log; \
	else \
	  grep -E 'expected|BENCH' $$log | head -n 20; echo "FAIL  scan-sim-$(1) ($$log)"; exit 1; \
	fi
endef

scan-sim-slice:
	$(call scan_sim,slice,$(SLICE).v,+chain_report=$(OWN_DIR)/scan_slice/$(SLICE)_chains.rpt)

scan-sim-top:
	$(call scan_sim,top,$(SLICE).v $(TOP).v,+chain_report=$(OWN_DIR)/scan_top/$(TOP)_chains.rpt \
	  +slice_chain_report=$(OWN_DIR)/scan_top/$(SLICE)_chains.rpt)

# Flat timing of the top with the slice's own netlist in every instance.
# Routed stages bring extracted SPEF; before routing, each level's placed
# database gives estimates, and the report says so. Each mode and corner
# first times the top alone with the slice views, whose port budget
# reference register the flat session then takes over.
FLAT_SLICE_STAGE ?= $(SLICE_DIR)/layout
FLAT_TOP_STAGE   ?= $(TOP_DIR)/layout
FLAT_CLOCK_TREE  ?= $(if $(filter %/place,$(FLAT_TOP_STAGE)),0,1)
FLAT_CORNERS     ?= SS TT FF

# flow: the flow's own extraction. signoff: the parasitics of each corner
# that sign-off extracted, from the sign-off runs in FLAT_SIGNOFF_DIR.
FLAT_PARASITICS  ?= flow
FLAT_SIGNOFF_DIR ?= $(BUILD)/signoff_make
FLAT_SIGNOFF_SLICE ?= $(SLICE)
FLAT_SIGNOFF_TOP   ?= $(TOP)
ifeq ($(FLAT_PARASITICS),signoff)
FLAT_DIR         := $(OWN_DIR)/flat_signoff
flat_spef         = SLICE_SPEF=$(FLAT_SIGNOFF_DIR)/$(FLAT_SIGNOFF_SLICE)/parasitics/$(1).spef \
                    TOP_SPEF=$(FLAT_SIGNOFF_DIR)/$(FLAT_SIGNOFF_TOP)/parasitics/$(1).spef
else
FLAT_DIR         := $(OWN_DIR)/flat
flat_spef         = SLICE_SPEF=$(FLAT_DIR)/$(SLICE).spef TOP_SPEF=$(FLAT_DIR)/$(TOP).spef
endif

# Four threads, since layout runs share the machine
flat_env = $(pnr_env) NUM_CORES=4 SLICE_NETLIST=$(FLAT_DIR)/$(SLICE).v TOP_NETLIST=$(FLAT_DIR)/$(TOP).v \
           CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE)

flat-timing:
	rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)/views
	cp $(FLAT_SLICE_STAGE)/$(SLICE).v $(FLAT_SLICE_STAGE)/$(SLICE).odb $(FLAT_DIR)/
	cp $(FLAT_TOP_STAGE)/$(TOP).v $(FLAT_TOP_STAGE)/$(TOP).odb $(FLAT_DIR)/
	cp $(CHECK_VIEWS)/$(SLICE).lef $(addprefix $(CHECK_VIEWS)/$(SLICE)_,$(addsuffix .lib,$(FLAT_CORNERS))) $(FLAT_DIR)/views/
	if [ $(FLAT_PARASITICS) = signoff ]; then \
	  for corner in $(FLAT_CORNERS); do \
	    ls $(FLAT_SIGNOFF_DIR)/$(FLAT_SIGNOFF_SLICE)/parasitics/$$corner.spef $(FLAT_SIGNOFF_DIR)/$(FLAT_SIGNOFF_TOP)/parasitics/$$corner.spef > /dev/null; \
	  done; \
	  echo "sign-off's extraction" > $(FLAT_DIR)/parasitics.txt; \
	elif [ -f $(FLAT_SLICE_STAGE)/$(SLICE).spef ] && [ -f $(FLAT_TOP_STAGE)/$(TOP).spef ]; then \
	  cp $(FLAT_SLICE_STAGE)/$(SLICE).spef $(FLAT_TOP_STAGE)/$(TOP).spef $(FLAT_DIR)/; \
	  echo "extracted SPEF" > $(FLAT_DIR)/parasitics.txt; \
	else \
	  $(flat_env) $(call flat_spef,) STEP=estimate INPUT_DB=$(FLAT_DIR)/$(SLICE).odb SPEF_OUT=$(FLAT_DIR)/$(SLICE).spef \
	    $(call run_pnr,scripts/flat_timing.tcl,$(FLAT_DIR)/estimate_slice.log); \
	  $(flat_env) $(call flat_spef,) BLOCKS=$(SLICE) BLOCK_VIEWS_DIR=$(CURDIR)/$(FLAT_DIR)/views STEP=estimate \
	    INPUT_DB=$(FLAT_DIR)/$(TOP).odb SPEF_OUT=$(FLAT_DIR)/$(TOP).spef \
	    $(call run_pnr,scripts/flat_timing.tcl,$(FLAT_DIR)/estimate_top.log); \
	  echo "placement estimates, not extracted" > $(FLAT_DIR)/parasitics.txt; \
	fi
	@status=0; \
	for mode in func shift; do \
	  for corner in $(FLAT_CORNERS); do \
	    run=$(FLAT_DIR)/$${mode}_$${corner}; \
	    rm -f $$run.txt; \
	    $(flat_env) $(call flat_spef,$$corner) STEP=reference MODE=$$mode CORNER=$$corner SDC_FILE=constraints/$(TOP)_$$mode.sdc \
	      BLOCKS=$(SLICE) BLOCK_VIEWS_DIR=$(CURDIR)/$(FLAT_DIR)/views INPUT_DB=$(FLAT_DIR)/$(TOP).odb \
	      REFERENCE_FILE=$$run.reference $(call run_pnr,scripts/flat_timing.tcl,$$run.reference.log) \
	    && $(flat_env) $(call flat_spef,$$corner) STEP=flat MODE=$$mode CORNER=$$corner SDC_FILE=constraints/$(TOP)_$$mode.sdc \
	      PARASITICS="$$(cat $(FLAT_DIR)/parasitics.txt)" REFERENCE_FILE=$$run.reference RESULT_FILE=$$run.txt \
	      $(call run_pnr,scripts/flat_timing.tcl,$$run.log) || status=1; \
	    if [ -s $$run.txt ]; then cat $$run.txt; else echo "FAIL  $$mode $$corner did not finish ($$run.log)"; status=1; fi; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS  flat-timing ($(FLAT_PARASITICS))"; else echo "FAIL  flat-timing ($(FLAT_PARASITICS))"; fi; \
	exit $$status

# Utilization and threshold mix of each routed level. The SLVT share is
# the specification's limit, counted over the cells of the top and of
# every slice instance.
MIX_SLICE_STAGE ?= $(SLICE_DIR)/layout
MIX_TOP_STAGE   ?= $(TOP_DIR)/layout
SLVT_LIMIT      := 35
MIX_DIR         := $(OWN_DIR)/cell_mix

cell-mix:
	rm -rf $(MIX_DIR) && mkdir -p $(MIX_DIR)
	cp $(MIX_SLICE_STAGE)/$(SLICE).def $(MIX_TOP_STAGE)/$(TOP).def $(CHECK_VIEWS)/$(SLICE).lef $(MIX_DIR)/
	python3 scripts/cell_mix.py --slice-def $(MIX_DIR)/$(SLICE).def --top-def $(MIX_DIR)/$(TOP).def \
	  $(addprefix --lef ,$(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_*.lef) $(KIT)/lef/fakeram7_128x64.lef \
	  $(KIT)/lef/fakeram7_256x32.lef $(MIX_DIR)/$(SLICE).lef) \
	  --slvt-limit $(SLVT_LIMIT) | tee $(MIX_DIR)/cell_mix.txt

# Static IR drop of the top
# Sign-off puts each slice's whole current into one node at its centre;
# this check spreads it over the slice's M5 supply straps, feeds the grid
# from the M9 pins and holds the top to its share of the 3 % per rail.
# SLICE_POWER_MW is the slice's power at the workload in its own sign-off
# run (runs/signoff.csv).
SLICE_POWER_MW   ?= 124.1
IR_TOP_LIMIT_PCT := 2.0
IR_TOP_DIR       ?= $(BUILD)/ir_top

.PHONY: ir-top

ir-top: $(TOP_DIR)/layout/$(TOP).odb $(CHECK_VIEWS)/$(SLICE).lef
	mkdir -p $(IR_TOP_DIR)
	@status=0; \
	$(pnr_env) NUM_CORES=4 BLOCKS=$(SLICE) BLOCK_VIEWS_DIR=$(CURDIR)/$(CHECK_VIEWS) CORNER=TT \
	  INPUT_DB=$(TOP_DIR)/layout/$(TOP).odb SPEF_FILE=$(TOP_DIR)/layout/$(TOP).spef \
	  SDC_FILE=$(TOP_SDC) SLICE_POWER_MW=$(SLICE_POWER_MW) IR_LIMIT_PCT=$(IR_TOP_LIMIT_PCT) \
	  REPORT_FILE=$(IR_TOP_DIR)/ir_top.rpt \
	  $(PNR) $(PNR_FLAGS) scripts/check_ir_top.tcl > $(IR_TOP_DIR)/log.txt 2>&1 || status=1; \
	if [ -s $(IR_TOP_DIR)/ir_top.rpt ]; then cat $(IR_TOP_DIR)/ir_top.rpt; \
	else tail -n 20 $(IR_TOP_DIR)/log.txt; echo "FAIL  ir-top wrote no report ($(IR_TOP_DIR)/log.txt)"; status=1; fi; \
	exit $$status

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

.PHONY: equiv equiv-slice equiv-top

# Each level's last netlist (routed, else after the clock tree, else
# placed) against its RTL, with scan_en held at 0 and scan_out left out.
# The slice is a black box at both sides of the top, since it is proved
# on its own. The level folders can name a copy of the stage folders,
# taken while another run rewrites them.
EQUIV_DIR           ?= $(shell readlink -f $(BUILD))/equiv
EQUIV_SLICE_DIR     ?= $(SLICE_DIR)
EQUIV_TOP_DIR       ?= $(TOP_DIR)
EQUIV_SLICE_STAGES  ?= $(SLICE_DIR)/synth/stages
EQUIV_TOP_STAGES    ?= $(TOP_DIR)/synth/stages
EQUIV_SLICE_SOURCES ?= $(RTL_COMMON) $(RTL_SLICE)
EQUIV_TOP_SOURCES   ?= $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)

equiv_slice = $(call run_equiv,slice,$(SLICE),$(EQUIV_SLICE_DIR),$(EQUIV_SLICE_STAGES),$(EQUIV_SLICE_SOURCES),,core_clk,$(EQUIV_DIR)/slice)
equiv_top   = $(call run_equiv,top,$(TOP),$(EQUIV_TOP_DIR),$(EQUIV_TOP_STAGES),$(EQUIV_TOP_SOURCES),$(SLICE),core_clk fabric_clk,$(EQUIV_DIR)/top)

equiv:
	@status=0; \
	$(equiv_slice) || status=1; \
	$(equiv_top) || status=1; \
	exit $$status

equiv-slice:
	@$(equiv_slice)

equiv-top:
	@$(equiv_top)

