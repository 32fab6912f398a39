# FLAT TIMING
# Both levels in one OpenSTA session per mode and corner, with each level's
# extracted parasitics, against the top's mode constraints. FLAT_TOP_SPEF =
# none runs without the top's parasitics and says so in the report. The SPEF
# paths take the corner's name in place of %.
FLAT_WORK ?= build/flat
FLAT_MODES ?= func bist shift
FLAT_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLAT_TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= build/signoff/lmr_top/parasitics/%.spef
FLAT_PART_NETLIST ?= $(PART_RESULTS)/6_final.v
FLAT_PART_SPEF ?= build/signoff/lmr_part/parasitics/%.spef
FLAT_PART_PATHS ?= u_part0 u_part1 u_part2 u_part3

# The SRAM views have no -40 C corner, so the fast one at -55 C stands in, as
# in sign-off.
FLAT_SRAMS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
flat_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
  $(foreach sram,$(FLAT_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_$(subst m40C,m55C,$(1)).lib)

FLAT_LOGS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_WORK)/$(corner)/$(mode)/sta.log))

# Each session writes its exit status and run time, and never stops make, so
# that the summary judges every mode and corner, crashes included.
$(FLAT_WORK)/%/sta.log: flat-always
	@mkdir -p $(@D)
	@rm -f $(@D)/status $(@D)/checks.txt
	@start=$$(date +%s); \
	FLAT_MODE=$(notdir $*) FLAT_CORNER=$(patsubst %/,%,$(dir $*)) \
	FLAT_SDC=constraints/lmr_top/$(notdir $*).sdc \
	FLAT_LIBS="$(call flat_libs,$(patsubst %/,%,$(dir $*)))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	FLAT_TOP_SPEF=$(subst %,$(patsubst %/,%,$(dir $*)),$(FLAT_TOP_SPEF)) \
	FLAT_PART_SPEF=$(subst %,$(patsubst %/,%,$(dir $*)),$(FLAT_PART_SPEF)) \
	FLAT_PART_PATHS="$(FLAT_PART_PATHS)" FLAT_OUT=$(@D) \
	sta -no_splash -exit scripts/flat_timing.tcl > $@ 2>&1; \
	echo $$? $$(($$(date +%s) - start)) > $(@D)/status; \
	echo "flat timing $* done: exit $$(cat $(@D)/status)"

# Corners and modes run as separate sessions, three at a time.
.PHONY: flat-timing flat-always test-flat-timing
flat-always:

flat-timing:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j3 $(FLAT_LOGS)
	@tclsh scripts/flat_timing_summary.tcl $(FLAT_WORK) "$(FLAT_MODES)" "$(FLAT_CORNERS)"

# One partition copy goes without its SPEF, which the annotation check must
# catch whatever else the run finds.
test-flat-timing:
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_WORK=build/flat/test \
	  FLAT_MODES=func FLAT_CORNERS=slow_1p08V_125C FLAT_PART_PATHS="$$(cat tests/cases/flat_timing_unread_copy/part_paths)"
	grep -q '^FAIL  func slow_1p08V_125C annotation u_part3: ' build/flat/test/report.txt
	grep -q '^FLAT TIMING FAIL: .*func/slow_1p08V_125C annotation u_part3' build/flat/test/report.txt
