# ----------------------------------------------------------------------
# equiv.mk    Equivalence check commands and options
# ----------------------------------------------------------------------

EQUIV         = eqcheck
EQUIV_REF     = $(SYNTH) ref
EQUIV_SCRIPT  = tools/equiv.sh
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 3600

# Cells that carry no logic and no library function
EQUIV_PHYSICAL = TAPCELL|FILLER|DECAP

# Slow-corner libraries of synthesis, by their real path
EQUIV_LIB_DIR = $(shell readlink -f $(KIT))/lib/NLDM
EQUIV_LIBS    = $(foreach vt,LVT SLVT, \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                $(EQUIV_LIB_DIR)/fakeram7_128x64.lib $(EQUIV_LIB_DIR)/fakeram7_256x32.lib

# One level: $(call run_equiv,level,design,level folder,stages,sources,black boxes,clocks,work)
run_equiv = EQUIV_TOOL="$(EQUIV)" EQUIV_REF="$(EQUIV_REF)" EQUIV_THREADS=$(EQUIV_THREADS) \
  EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_PHYSICAL="$(EQUIV_PHYSICAL)" EQUIV_LIBS="$(strip $(EQUIV_LIBS))" \
  EQUIV_LEVEL=$(1) EQUIV_DESIGN=$(2) EQUIV_LEVEL_DIR=$(3) EQUIV_STAGES=$(4) \
  EQUIV_SOURCES="$(strip $(5))" EQUIV_BLACKBOXES="$(6)" EQUIV_CLOCKS="$(7)" \
  EQUIV_WORK=$(8) bash $(EQUIV_SCRIPT)
