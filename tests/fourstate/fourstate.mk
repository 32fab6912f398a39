# FOUR-STATE SIMULATION
# No control output of lmr_top may be unknown after reset, in Icarus with the testbench's SRAM and
# cell models. Icarus cannot read the RTL itself (lmr_kernel has unpacked array parameters), so Yosys
# elaborates it with read_slang and writes one plain Verilog module. Only proc runs before that, plus
# simplemap on the bit-wise muxes of indexed array writes, which write_verilog cannot print; no
# optimization sees the unknown values. The macros and the clock-gate cell stay instances, declared
# to Yosys from their Liberty files.

FOURSTATE_OUT = build/fourstate
FOURSTATE_TB = tests/fourstate/lmr_fourstate_tb.sv
FOURSTATE_LIBERTY = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
  sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
  sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib)

# $(call fourstate_run,folder,ring station source) ends with the result line, also kept in folder/result.
# Icarus warns that it ignores the edge-sensitive ifnone paths in the cell models' specify blocks;
# those lines stay in the compile log.
define fourstate_run
	@rm -rf $(1)
	@mkdir -p $(1)
	@yosys -q -l $(1)/yosys.log -p "read_liberty -lib $(FOURSTATE_LIBERTY); \
	  read_slang --top lmr_top $(patsubst rtl/lmr_ring_station.sv,$(2),$(BENCH_RTL)); \
	  hierarchy -top lmr_top; proc; simplemap t:\$$bwmux; opt_clean; write_verilog -noattr $(1)/lmr_top.v" \
	  > /dev/null 2>&1 || (tail -20 $(1)/yosys.log; echo "FOURSTATE FAIL: Yosys could not convert the RTL" | tee $(1)/result; false)
	@iverilog -g2012 -s lmr_fourstate_tb -o $(1)/lmr_fourstate_tb.vvp $(BENCH_MODELS) $(1)/lmr_top.v $(FOURSTATE_TB) \
	  > $(1)/iverilog.log 2>&1 || (grep -v 'sorry: ifnone' $(1)/iverilog.log | tail -20; \
	  echo "FOURSTATE FAIL: Icarus could not compile the testbench" | tee $(1)/result; false)
	@start=$$(date +%s.%N); \
	vvp -n $(1)/lmr_fourstate_tb.vvp > $(1)/run.log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	result=$$(grep '^FOURSTATE' $(1)/run.log | tail -1); \
	if [ $$status -ne 0 ] || [ -z "$$result" ]; then \
	  result="FOURSTATE FAIL: the simulation ended without a result (exit $$status)"; \
	fi; \
	grep -E '^(unknown|fourstate:|ring:|time limit)' $(1)/run.log; \
	printf "fourstate: %s, %.1f s\n" $(2) $$seconds; \
	echo "$$result" | tee $(1)/result

endef

.PHONY: fourstate test-fourstate

fourstate:
	$(call fourstate_run,$(FOURSTATE_OUT)/rtl,rtl/lmr_ring_station.sv)
	@grep -qx 'FOURSTATE PASS' $(FOURSTATE_OUT)/rtl/result

# The ring station from before its status snapshot had a reset must fail on ring_out, and in a run
# that reached its end.
test-fourstate:
	$(call fourstate_run,$(FOURSTATE_OUT)/unreset_snapshot,tests/cases/fourstate_unreset_snapshot/lmr_ring_station.sv)
	@grep -q '^FOURSTATE FAIL: [0-9]* unknown outputs: .*ring_out' $(FOURSTATE_OUT)/unreset_snapshot/result
	@echo "test-fourstate: the unreset status snapshot fails on ring_out as expected"
