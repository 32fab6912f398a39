# SOURCES
# The file list comes from the design's own description once it exists, so the
# flow reads exactly what sign-off reads.
DESIGN_JSON = designs/$(DESIGN_NAME).json
ifneq ($(wildcard $(DESIGN_JSON)),)
  export VERILOG_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
  DESIGN_SDC := $(shell python3 -c 'import json,sys; print(" ".join((json.load(open(sys.argv[1])).get("flow") or {}).get("sdc") or []))' $(DESIGN_JSON))
else
  export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
endif

# CONSTRAINTS
# A provisional file under build/ stands in only while the level has none.
export FLOW_SDC = $(firstword $(wildcard $(DESIGN_SDC) constraints/$(DESIGN_NAME)/flow.sdc constraints/$(DESIGN_NAME)/func.sdc) build/flow/provisional/$(DESIGN_NAME).sdc)
export SDC_FILE = $(FLOW_SDC)

# KIT MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
