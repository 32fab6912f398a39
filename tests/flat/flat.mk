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
FLAT_TEST_WORK ?= build/flat/test

# Each SRAM's clock pins, less the mean of the registers that it exchanges
# data with, in ns: up to 0.2 ns early and never late (Timing and power
# budgets, clock insertion and skew).
FLAT_SRAM_WINDOW ?= -0.2 0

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
	FLAT_PART_PATHS="$(FLAT_PART_PATHS)" FLAT_SRAM_WINDOW="$(FLAT_SRAM_WINDOW)" FLAT_OUT=$(@D) \
	sta -no_splash -exit scripts/flat_timing.tcl > $@ 2>&1; \
	echo $$? $$(($$(date +%s) - start)) > $(@D)/status; \
	echo "flat timing $* done: exit $$(cat $(@D)/status)"

# Corners and modes run as separate sessions, three at a time.
.PHONY: flat-timing flat-always test-flat-timing test-flat-timing-unread-copy test-flat-timing-sram-window
flat-always:

flat-timing:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j3 $(FLAT_LOGS)
	@tclsh scripts/flat_timing_summary.tcl $(FLAT_WORK) "$(FLAT_MODES)" "$(FLAT_CORNERS)"

test-flat-timing: test-flat-timing-unread-copy test-flat-timing-sram-window

# One partition copy goes without its SPEF, which the annotation check must
# catch whatever else the run finds.
test-flat-timing-unread-copy:
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_WORK=$(FLAT_TEST_WORK)/unread_copy \
	  FLAT_MODES=func FLAT_CORNERS=slow_1p08V_125C FLAT_PART_PATHS="$$(cat tests/cases/flat_timing_unread_copy/part_paths)"
	grep -q '^FAIL  func slow_1p08V_125C annotation u_part3: ' $(FLAT_TEST_WORK)/unread_copy/report.txt
	grep -q '^FLAT TIMING FAIL: .*func/slow_1p08V_125C annotation u_part3' $(FLAT_TEST_WORK)/unread_copy/report.txt

# A window that asks for every SRAM clock later than its registers must fail
# all 19 macros on that check alone.
test-flat-timing-sram-window:
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_WORK=$(FLAT_TEST_WORK)/sram_window \
	  FLAT_MODES=func FLAT_CORNERS=slow_1p08V_125C FLAT_SRAM_WINDOW="$$(cat tests/cases/flat_timing_sram_window/window)"
	test $$(grep -c '^FAIL  func slow_1p08V_125C sram_clock [^ ]*: RM_IHPSG13_' $(FLAT_TEST_WORK)/sram_window/report.txt) -eq 19
	! grep '^FAIL ' $(FLAT_TEST_WORK)/sram_window/report.txt | grep -v '^FAIL  func slow_1p08V_125C sram_clock '
	grep '^FLAT TIMING FAIL: ' $(FLAT_TEST_WORK)/sram_window/report.txt | sed 's/^FLAT TIMING FAIL: //; s/, /\n/g' > $(FLAT_TEST_WORK)/sram_window/failures.txt
	test $$(grep -c '^func/slow_1p08V_125C sram_clock ' $(FLAT_TEST_WORK)/sram_window/failures.txt) -eq 19
	test $$(wc -l < $(FLAT_TEST_WORK)/sram_window/failures.txt) -eq 19
