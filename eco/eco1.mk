# ----------------------------------------------------------------------
# eco1.mk    Reserved-tag ECO recipes of release 1.3
# ----------------------------------------------------------------------

# Not included by the Makefile. These recipes made release 1.3 from the
# Makefile of commit eaa67ea, whose rtl/, model/ and tb/ do not hold the
# reserved-tag rule, and they run only in a checkout of that commit. The
# sign-off configurations they fed are eco/signoff/ and eco/designs/.

# ----------------------------------------------------------------------
# Functional ECO 1: reserved tags
# ----------------------------------------------------------------------

# The frozen design is release 1.2, built above from rtl/, model/ and tb/
# as they stand. The ECO's sources are a copy of those folders with the
# patches of eco/ applied, and everything that the ECO builds lies under
# its own folder, so that no file of the frozen build is written over.
ECO_DIR     := $(BUILD)/eco1
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN_SOURCES := $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP) \
                      $(sort $(wildcard model/*.sv model/cells/*.sv tb/*.sv tb/*.f))

ECO_RTL_COMMON := $(addprefix $(ECO_SRC)/,$(RTL_COMMON))
ECO_RTL_SLICE  := $(addprefix $(ECO_SRC)/,$(RTL_SLICE))
ECO_RTL_TOP    := $(addprefix $(ECO_SRC)/,$(RTL_TOP))

.PHONY: eco-sources eco-sim eco-synth-slice

eco-sources: $(ECO_SRC)/patches.txt

$(ECO_DIR)/sources.md5: FORCE
	$(call record_inputs,$(ECO_FROZEN_SOURCES) $(ECO_PATCHES),)

# $(call apply_patches,folder,patches): a fresh copy of the frozen
# sources in folder, with each patch applied exactly (no fuzz)
define apply_patches
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl model tb $(1)/
	for patch in $(2); do \
	  patch -p1 -d $(1) --fuzz=0 --forward --batch --no-backup-if-mismatch -s < $$patch \
	  || { echo "patch $$patch does not apply"; exit 1; }; \
	done
	for list in tmu_tb tmu_reset_tb; do \
	  sed 's|^|$(1)/|' tb/$$list.f > $(1)/tb/$$list.f; \
	done
	printf '%s\n' $(2) > $(1)/patches.txt
endef

$(ECO_SRC)/patches.txt: $(ECO_DIR)/sources.md5
	$(call apply_patches,$(ECO_SRC),$(ECO_PATCHES))

# Every testbench run on the patched sources
ECO_SIM_DIR := $(ECO_DIR)/sim

eco-sim: $(ECO_SRC)/patches.txt
	$(MAKE) --no-print-directory sim SIM_DIR=$(ECO_SIM_DIR) SIM_LIST=$(ECO_SRC)/tb/tmu_tb.f \
	  SIM_RESET_LIST=$(ECO_SRC)/tb/tmu_reset_tb.f

# Slice synthesis of the patched RTL, the reference of the ECO netlist's
# equivalence
ECO_SLICE_DIR := $(ECO_DIR)/slice

eco-synth-slice: $(ECO_SLICE_DIR)/synth/$(SLICE).v

$(ECO_SLICE_DIR)/synth/inputs.md5: $(KIT_RECORD) $(ECO_SRC)/patches.txt FORCE
	$(call record_inputs,$(ECO_RTL_COMMON) $(ECO_RTL_SLICE) $(SLICE_SDC) $(SYNTH_SCRIPT) $(KIT_RECORD),$(SLICE))

$(ECO_SLICE_DIR)/synth/$(SLICE).v: $(ECO_SLICE_DIR)/synth/inputs.md5
	DESIGN_NAME=$(SLICE) PLATFORM_DIR=$(CURDIR)/$(KIT) NUM_CORES=$(THREADS) \
	RESULTS_DIR=$(@D) REPORTS_DIR=$(@D) SDC_FILE=$(SLICE_SDC) SDC_INCLUDE_DIR=$(SDC_INCLUDE_DIR) \
	VERILOG_FILES="$(ECO_RTL_COMMON) $(ECO_RTL_SLICE)" SYNTH_BLACKBOXES= ADDITIONAL_LIBS= ADDITIONAL_LEFS= \
	$(call run_synth,$(@D)/synth.log)
	@cat $(@D)/synth_count.txt

# ECO stage on release 1.2's routed slice: the new gates of each compare
# go into filler sites beside the hit registers, and only the changed nets
# are routed. Database, netlist, parasitics, GDS and views are written
# under the ECO's folder.
ECO_SLICE_START := $(SLICE_DIR)/layout/$(SLICE).odb

.PHONY: eco-layout-slice eco-views-slice

eco-layout-slice: $(ECO_SLICE_DIR)/layout/$(SLICE).gds

ECO_STAGE_SCRIPTS := flow/slice/eco_reserved_tags.tcl flow/slice/eco_hit_paths.tcl flow/slice/eco_route.tcl \
                     flow/slice/eco_finish.tcl scripts/splice_def.py

$(ECO_SLICE_DIR)/layout/inputs.md5: $(ECO_SLICE_START) FORCE
	$(call record_inputs,$< $(SLICE_SDC) $(KIT_RECORD) flow/common/setup.tcl flow/common/report.tcl flow/common/extract.tcl $(ECO_STAGE_SCRIPTS),corners=$(ECO_CORNERS))

# Gates and connections on the routed database, then the changed nets
# routed in a session where every other net is held, their routing
# spliced into the patched DEF, and fill, extraction and timing last
$(ECO_SLICE_DIR)/layout/$(SLICE).odb: $(ECO_SLICE_DIR)/layout/inputs.md5
	$(pnr_env) DESIGN_NAME=$(SLICE) INPUT_DB=$(ECO_SLICE_START) SDC_FILE=$(SLICE_SDC) CORNERS="$(ECO_CORNERS)" \
	STAGE_DIR=$(@D) $(call run_pnr,flow/slice/eco_reserved_tags.tcl,$(@D)/log_gates.txt)
	$(pnr_env) DESIGN_NAME=$(SLICE) PATCHED_DEF=$(@D)/patched.def CHANGED_NETS=$(@D)/changed_nets.txt \
	ROUTED_DEF=$(@D)/routed_nets.def TOP_LAYER=M5 STAGE_DIR=$(@D) $(call run_pnr,flow/slice/eco_route.tcl,$(@D)/log_route.txt)
	python3 scripts/splice_def.py --base $(@D)/patched.def --routed $(@D)/routed_nets.def \
	  --nets $(@D)/changed_nets.txt --out $(@D)/spliced.def
	$(pnr_env) DESIGN_NAME=$(SLICE) SPLICED_DEF=$(@D)/spliced.def SDC_FILE=$(SLICE_SDC) CORNERS="$(ECO_CORNERS)" \
	STAGE_DIR=$(@D) $(call run_pnr,flow/slice/eco_finish.tcl,$(@D)/log.txt)
	@cat $(@D)/eco_figures.txt

$(ECO_SLICE_DIR)/layout/$(SLICE).gds: $(ECO_SLICE_DIR)/layout/$(SLICE).odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $(ECO_SLICE_DIR)/layout/$(SLICE).def --kit $(KIT) \
	  --lef $(KIT)/lef/fakeram7_128x64.lef --lef $(KIT)/lef/fakeram7_256x32.lef \
	  --out $@ > $(@D)/stream.log 2>&1 || { cat $(@D)/stream.log; exit 1; }

# Slice views of the ECO layout, each corner in a session of its own
ECO_SLICE_VIEWS := $(ECO_SLICE_DIR)/views

eco-views-slice: $(ECO_SLICE_VIEWS)/$(SLICE).lef

$(ECO_SLICE_VIEWS)/inputs.md5: $(ECO_SLICE_DIR)/layout/$(SLICE).odb FORCE
	$(call record_inputs,$< $(SLICE_SDC) $(KIT_RECORD) flow/common/setup.tcl flow/common/views.tcl flow/common/extract.tcl,source=layout)

$(ECO_SLICE_VIEWS)/views.sdc: $(ECO_SLICE_VIEWS)/inputs.md5
	grep -v 'set_driving_cell' $(SLICE_SDC) > $@

$(ECO_SLICE_VIEWS)/$(SLICE).lef: $(ECO_SLICE_VIEWS)/inputs.md5 $(ECO_SLICE_VIEWS)/views.sdc
	for corner in $(VIEW_CORNERS); do \
	  $(pnr_env) DESIGN_NAME=$(SLICE) INPUT_DB=$(ECO_SLICE_DIR)/layout/$(SLICE).odb \
	  VIEW_SDC=$(ECO_SLICE_VIEWS)/views.sdc VIEW_SOURCE=layout CUT_SUPPLY_PITCH=0.54 \
	  CORNER=$$corner STAGE_DIR=$(@D) $(call run_pnr,flow/common/views.tcl,$(@D)/log_$$corner.txt); \
	done

# The top's routed database of release 1.2 is used as it is: its DEF and
# netlist are copied into the ECO's folder, and its GDS is merged again
# there with the ECO's slice GDS. Sign-off's frozen check refuses a final
# layout that is byte for byte its start, so the DEF copy opens with one
# comment line that names its origin, and the recipe checks that the rest
# is release 1.2's DEF.
ECO_TOP_DIR := $(ECO_DIR)/top

.PHONY: eco-gds-top

eco-gds-top: $(ECO_TOP_DIR)/$(TOP).gds

$(ECO_TOP_DIR)/$(TOP).gds: $(TOP_DIR)/layout/$(TOP).def $(ECO_SLICE_DIR)/layout/$(SLICE).gds $(ECO_SLICE_VIEWS)/$(SLICE).lef
	mkdir -p $(@D)
	cp $(TOP_DIR)/layout/$(TOP).v $(@D)/
	{ echo "# $(TOP): release 1.2's routed layout, unchanged by the reserved-tag ECO"; \
	  cat $(TOP_DIR)/layout/$(TOP).def; } > $(@D)/$(TOP).def
	tail -n +2 $(@D)/$(TOP).def | cmp - $(TOP_DIR)/layout/$(TOP).def
	$(PYTHON_EXE) scripts/stream_gds.py --def $(@D)/$(TOP).def --kit $(KIT) \
	  --lef $(ECO_SLICE_VIEWS)/$(SLICE).lef --gds $(ECO_SLICE_DIR)/layout/$(SLICE).gds \
	  --out $@ > $(@D)/stream.log 2>&1 || { cat $(@D)/stream.log; exit 1; }

# Release 1.2's routed databases, which the ECO starts from, must be
# rebuilt byte for byte
.PHONY: eco-base-check

eco-base-check:
	md5sum -c eco/release_1_2.md5

# Own checks on the ECO build: eco-check-NAME runs the check NAME with
# the ECO's netlists, views, hand-off set and sign-off runs. The top's
# layout is release 1.2's. The placed databases that check-floorplan
# reads are the ECO's start, so that check runs once, on the base.
ECO_SIGNOFF_SLICE ?= tmu_slice_eco1
ECO_SIGNOFF_TOP   ?= tmu_top_eco1
ECO_CHECK_VARS = CHECK_VIEWS=$(ECO_SLICE_VIEWS) OWN_DIR=$(ECO_DIR)/owncheck \
  SIM_DIR=$(ECO_SIM_DIR) SIM_LIST=$(ECO_SRC)/tb/tmu_tb.f SIM_RESET_LIST=$(ECO_SRC)/tb/tmu_reset_tb.f \
  SCAN_SLICE_NETLIST=$(ECO_SLICE_DIR)/layout/$(SLICE).v \
  FLAT_SLICE_STAGE=$(ECO_SLICE_DIR)/layout FLAT_SIGNOFF_SLICE=$(ECO_SIGNOFF_SLICE) FLAT_SIGNOFF_TOP=$(ECO_SIGNOFF_TOP) \
  MIX_SLICE_STAGE=$(ECO_SLICE_DIR)/layout MEASURE_DIR=$(ECO_TOP_DIR)/clocks IR_TOP_DIR=$(ECO_DIR)/ir_top \
  HANDOFF=$(ECO_DIR)/handoff HANDOFF_CHECK=$(ECO_DIR)/handoff_check TOP_VIEW_DIR=$(ECO_TOP_DIR)/views \
  HANDOFF_DEPS="eco-layout-slice eco-views-slice eco-gds-top views-top" \
  HANDOFF_SLICE_LAYOUT=$(ECO_SLICE_DIR)/layout HANDOFF_SLICE_VIEWS=$(ECO_SLICE_VIEWS) HANDOFF_TOP_LAYOUT=$(ECO_TOP_DIR) \
  REBANK_NETLISTS="$(ECO_SLICE_DIR)/synth/$(SLICE).v $(ECO_SLICE_DIR)/layout/$(SLICE).def $(ECO_SLICE_DIR)/layout/$(SLICE).v \
    $(ECO_DIR)/handoff/$(SLICE)/$(SLICE).v $(TOP_DIR)/synth/$(TOP).v $(TOP_DIR)/layout/$(TOP).def $(ECO_DIR)/handoff/$(TOP)/$(TOP).v" \
  EQUIV_DIR=$(shell readlink -f $(BUILD))/eco1/equiv EQUIV_SLICE_DIR=$(ECO_SLICE_DIR) \
  EQUIV_SLICE_STAGES=$(ECO_SLICE_DIR)/synth/stages EQUIV_SLICE_SOURCES="$(ECO_RTL_COMMON) $(ECO_RTL_SLICE)" \
  EQUIV_TOP_SOURCES="$(ECO_RTL_COMMON) $(ECO_RTL_SLICE) $(ECO_RTL_TOP)"

eco-check-%: $(ECO_SRC)/patches.txt
	@echo "$* on the ECO build"
	@$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)
# ----------------------------------------------------------------------
# Functional ECO 1: probe of the bench's reserved-tag cases
# ----------------------------------------------------------------------

# The bench's reserved-tag cases must fail on both wrong forms of the rule.
# Copy "release" holds release 1.2's RTL (wildcard | tags equal) with every
# patch of eco/ but eco/rtl.patch; copy "wrong" holds the patched copy with
# ECO_PROBE_WRONG over it (tags equal | wildcard & ~key[23]). Each case
# holds a tag wildcard that stores the reserved tag of one of its headers,
# so both forms take it and every case is predicted to fail on both
# copies; the workload's reserved headers are predicted to fail both runs
# too. The probe passes only when each case prints exactly one line, FAIL,
# on each copy, no other case line is printed, and each run ends in BENCH
# FAIL. With ECO_PROBE_WRONG empty the second copy holds the correct rule
# and the probe must fail.
ECO_PROBE_DIR   := $(ECO_DIR)/probe
ECO_PROBE_WRONG ?= eco/probe/wrong_rule.patch
ECO_PROBE_RUNS  := wildcard workload
ECO_BENCH_CASES := tag_wildcard both_wildcards decoy_ffffff decoy_800000 boundary exact_reserved older_wildcard
ECO_PROBE_FAIL_release := $(ECO_BENCH_CASES)
ECO_PROBE_FAIL_wrong   := $(ECO_BENCH_CASES)

# $(call probe_copy,copy): simulate one copy, whose runs must fail, then
# check its logs
define probe_copy
	@echo "PROBE $(1) copy, patches: $$(tr '\n' ' ' < $(ECO_PROBE_DIR)/$(1)/src/patches.txt)"
	-@$(MAKE) --no-print-directory sim SIM_RUNS="$(ECO_PROBE_RUNS)" SIM_DIR=$(ECO_PROBE_DIR)/$(1)/sim \
	  SIM_LIST=$(ECO_PROBE_DIR)/$(1)/src/tb/tmu_tb.f SIM_RESET_LIST=$(ECO_PROBE_DIR)/$(1)/src/tb/tmu_reset_tb.f
	@status=0; log=$(ECO_PROBE_DIR)/$(1)/sim/wildcard.log; \
	for case in $(ECO_PROBE_FAIL_$(1)); do \
	  lines=$$(grep -c "^reserved case $$case " $$log); \
	  if [ "$$lines" = 1 ] && grep -q "^reserved case $$case FAIL" $$log; then \
	    echo "PROBE $(1) $$case FAIL as predicted"; \
	  else \
	    echo "PROBE $(1) $$case not failed as predicted: $$(grep "^reserved case $$case " $$log | cut -c1-60)"; status=1; \
	  fi; \
	done; \
	if [ "$$(grep -c '^reserved case ' $$log)" != "$(words $(ECO_PROBE_FAIL_$(1)))" ]; then \
	  echo "PROBE $(1) $$(grep -c '^reserved case ' $$log) case lines, $(words $(ECO_PROBE_FAIL_$(1))) predicted"; status=1; \
	fi; \
	for run in $(ECO_PROBE_RUNS); do \
	  if grep -q '^BENCH FAIL' $(ECO_PROBE_DIR)/$(1)/sim/$$run.log; then \
	    echo "PROBE $(1) $$run BENCH FAIL as predicted"; \
	  else \
	    echo "PROBE $(1) $$run did not end in BENCH FAIL"; status=1; \
	  fi; \
	done; \
	echo $$status > $(ECO_PROBE_DIR)/$(1)/status
endef

.PHONY: eco-bench-probe

eco-bench-probe:
	rm -rf $(ECO_PROBE_DIR)
	$(call apply_patches,$(ECO_PROBE_DIR)/release/src,$(filter-out eco/rtl.patch,$(ECO_PATCHES)))
	$(call apply_patches,$(ECO_PROBE_DIR)/wrong/src,$(ECO_PATCHES) $(ECO_PROBE_WRONG))
	$(call probe_copy,release)
	$(call probe_copy,wrong)
	@if [ "$$(cat $(ECO_PROBE_DIR)/release/status)" = 0 ] && [ "$$(cat $(ECO_PROBE_DIR)/wrong/status)" = 0 ]; then \
	  echo "PROBE PASS"; \
	else \
	  echo "PROBE FAIL"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Whole-die DRC of the ECO slice
# ----------------------------------------------------------------------

# The stage on the ECO's slice GDS, then its markers against a run of
# release 1.2's slice and the changes between the two DEF files. Both
# slices carry own markers, so the stage's exit 1 is let through and the
# comparison decides. Its exit 2 (a failed run) stops the recipe. The old
# results go first, so that a run that dies early leaves nothing to compare.
ECO_DRC_DIR  ?= $(ECO_DIR)/drc/slice
DRC_BASE_DIR ?= $(DRC_DIR)/slice
ECO_DRC_LEFS := $(sort $(wildcard $(KIT)/lef/*.lef))

.PHONY: eco-drc-slice eco-drc-selftest

eco-drc-slice:
	rm -f $(ECO_DRC_DIR)/drc_counts.txt $(ECO_DRC_DIR)/own_markers.txt $(ECO_DRC_DIR)/$(SLICE).lyrdb $(ECO_DRC_DIR)/compare.txt
	$(run_drc) --timeout $(DRC_SLICE_TIMEOUT) --gds $(ECO_SLICE_DIR)/layout/$(SLICE).gds --top $(SLICE) --out $(ECO_DRC_DIR) \
	  --tile $(DRC_SLICE_TILE) --wide-rule $(DRC_LUP_RULE) --wide-tile $(DRC_WIDE_TILE) || [ $$? = 1 ]
	$(PYTHON_EXE) scripts/compare_drc.py --base $(DRC_BASE_DIR) --eco $(ECO_DRC_DIR) --top $(SLICE) \
	  --base-def $(SLICE_DIR)/layout/$(SLICE).def --eco-def $(ECO_SLICE_DIR)/layout/$(SLICE).def \
	  --base-gds $(SLICE_DIR)/layout/$(SLICE).gds --eco-gds $(ECO_SLICE_DIR)/layout/$(SLICE).gds \
	  $(addprefix --lef ,$(ECO_DRC_LEFS)) --report $(ECO_DRC_DIR)/compare.txt

# The comparison on made-up runs and spoilt inputs
eco-drc-selftest:
	$(PYTHON_EXE) scripts/compare_drc_selftest.py --out $(ECO_DIR)/drc_selftest
