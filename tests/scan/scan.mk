# SCAN SHIFT
# Shifts a pattern through every chain of a level's routed netlist in Icarus
# and compares each chain's delay with its structure and the chain report. For
# the top, SCAN_BLOCKS holds the partition's netlist and SCAN_REPORT lists the
# partition's report once for each instance, as FILE:FIRST_CHAIN.
SCAN_OUT = build/scan
SCAN_VARIANT ?= $(FLOW_VARIANT)
SCAN_PART_NETLIST = build/flow/results/ihp-sg13g2/lmr_part/$(SCAN_VARIANT)/6_final.v
SCAN_PART_REPORT = build/flow/reports/ihp-sg13g2/lmr_part/$(SCAN_VARIANT)/scan_chains.rpt
SCAN_NETLIST ?= $(SCAN_PART_NETLIST)
SCAN_BLOCKS ?=
SCAN_REPORT ?= $(SCAN_PART_REPORT)
SCAN_TIMEOUT ?= 1800

SCAN_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_MODELS = --stdcell $(SCAN_CELLS)/sg13g2_stdcell.v --model $(SCAN_CELLS)/sg13g2_udp.v \
  $(foreach m,RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist,--model $(SCAN_SRAM)/$(m).v)
SCAN_SHIFT = python3 tests/scan/scan_shift.py $(SCAN_MODELS) --timeout $(SCAN_TIMEOUT)

.PHONY: scan-shift scan-shift-part scan-shift-top test-scan-shift
scan-shift:
	$(SCAN_SHIFT) --out $(SCAN_OUT)/shift $(foreach n,$(SCAN_NETLIST) $(SCAN_BLOCKS),--netlist $(n)) \
	  $(foreach r,$(SCAN_REPORT),--report $(r))

scan-shift-part:
	$(MAKE) --no-print-directory scan-shift SCAN_OUT=$(SCAN_OUT)/lmr_part

# The top's own twelve chains, then the four chains of each partition from
# top chain 12 on, in the netlist of the top's last ECO round; the chain order
# comes from the routed variant's report, since the ECO neither adds nor
# reconnects a flop.
SCAN_TOP_RESULTS = build/flow/results/ihp-sg13g2/lmr_top/$(SCAN_VARIANT)$(TOP_FINAL_SUFFIX)
SCAN_TOP_REPORT = build/flow/reports/ihp-sg13g2/lmr_top/$(SCAN_VARIANT)/scan_chains.rpt
scan-shift-top:
	$(MAKE) --no-print-directory scan-shift SCAN_OUT=$(SCAN_OUT)/lmr_top SCAN_NETLIST=$(SCAN_TOP_RESULTS)/6_final.v \
	  SCAN_BLOCKS=$(SCAN_PART_NETLIST) \
	  SCAN_REPORT="$(SCAN_TOP_REPORT) $(foreach first,12 16 20 24,$(SCAN_PART_REPORT):$(first))"

# Two copies of the partition must each fail for one chain alone: chain 2 cut
# in its middle flop, and chain 3 with its lockup latch replaced by a buffer,
# which only the run with ring_clk ahead of clk can see.
SCAN_BROKEN = $(SCAN_OUT)/broken_chain
SCAN_BREAK = python3 tests/cases/scan_shift_broken_chain/break_chain.py $(SCAN_MODELS) --netlist $(SCAN_PART_NETLIST)
test-scan-shift:
	mkdir -p $(SCAN_BROKEN)
	$(SCAN_BREAK) --fault cut --chain 2 --out $(SCAN_BROKEN)/cut.v
	$(SCAN_SHIFT) --out $(SCAN_BROKEN)/cut --netlist $(SCAN_BROKEN)/cut.v --report $(SCAN_PART_REPORT) \
	  > $(SCAN_BROKEN)/cut.log; test $$? -eq 1
	tail -1 $(SCAN_BROKEN)/cut.log | grep -x 'SCAN SHIFT FAIL: chain 2 (no shift delay matches the pattern, [^;]*)'
	$(SCAN_BREAK) --fault drop-latch --chain 3 --out $(SCAN_BROKEN)/drop_latch.v
	$(SCAN_SHIFT) --out $(SCAN_BROKEN)/drop_latch --netlist $(SCAN_BROKEN)/drop_latch.v --report $(SCAN_PART_REPORT) \
	  > $(SCAN_BROKEN)/drop_latch.log; test $$? -eq 1
	tail -1 $(SCAN_BROKEN)/drop_latch.log | grep -x 'SCAN SHIFT FAIL: chain 3 ([0-9]* with ring_clk 5 ns early, [^;]*)'
