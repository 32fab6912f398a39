# RING SEQUENCES
# The test-mode sequences for chip integration, generated from the interface
# specification into doc/ring_sequences.txt, and their replay on the RTL
# (Verilator) and on the routed netlists (Icarus, as the scan shift runs them).
RING_MAKEFILE := $(lastword $(MAKEFILE_LIST))
RING_OUT = build/ring
RING_SEQUENCES = doc/ring_sequences.txt
RING_TB = tests/ring/ring_replay_tb.sv
RING_NAMES = bist scan table drain
RING_LIMIT_US ?= 2000

# A run passes when the simulator exits cleanly and its last result line is
# RING REPLAY PASS.
, := ,
.PHONY: ring-sequences ring-replay-build ring-replay ring-replay-netlist test-ring-replay

ring-sequences:
	@mkdir -p $(RING_OUT)
	python3 scripts/ring_sequences.py --out $(RING_OUT)/ring_sequences.txt
	diff -u $(RING_SEQUENCES) $(RING_OUT)/ring_sequences.txt

# RTL
ring-replay-build:
	@mkdir -p $(RING_OUT)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module ring_replay_tb \
	  -Mdir $(RING_OUT)/obj $(BENCH_MODELS) $(BENCH_RTL) $(RING_TB) \
	  > $(RING_OUT)/build.log 2>&1 || (tail -20 $(RING_OUT)/build.log; false)

# Twice, at two phases and ratios of the asynchronous clocks.
RING_CLOCKS = +ring_ns=40.04,+clk_phase_ns=1.3 +ring_ns=39.97,+clk_phase_ns=6.1
ring-replay: ring-replay-build
	@failed=""; for clocks in $(RING_CLOCKS); do \
	  log=$(RING_OUT)/replay_$$(echo $$clocks | tr -c 'a-z0-9.\n' '_').log; \
	  $(RING_OUT)/obj/Vring_replay_tb +sequences=$(RING_SEQUENCES) +limit_us=$(RING_LIMIT_US) \
	    $$(echo $$clocks | tr ',' ' ') > $$log 2>&1; status=$$?; \
	  echo "clocks $$clocks:"; grep -E '^(sequence [a-z]+:|  loop|ERROR)' $$log; \
	  result=$$(grep '^RING REPLAY' $$log | tail -1); \
	  [ -n "$$result" ] || result="RING REPLAY FAIL: no result line, exit $$status (see $$log)"; \
	  echo "$$result"; \
	  if [ $$status -ne 0 ] || [ "$${result%%:*}" != "RING REPLAY PASS" ]; then failed="$$failed $$clocks"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "RING REPLAY FAIL: RTL with$$failed"; exit 1; fi; \
	echo "RING REPLAY PASS: RTL, $(words $(RING_CLOCKS)) clock settings"

# Each case edits a copy of the committed file. One wrong expected byte must
# fail the replay at that step, a BIST poll of five passes must fail at its
# loop, and a table sequence that never sets TABLE_VALID, with every expected
# byte don't care, must fail its outcome. The copy with the wrong byte must
# also fail the comparison of ring-sequences.
RING_CASES = $(RING_OUT)/cases
# $(call ring_case,case,replay arguments,expected last line)
define ring_case
	awk -f tests/cases/$(1)/edit.awk $(RING_SEQUENCES) > $(RING_CASES)/$(1).txt
	test $$(diff $(RING_SEQUENCES) $(RING_CASES)/$(1).txt | grep -c '^>') -ge 1
	$(RING_OUT)/obj/Vring_replay_tb +sequences=$(RING_CASES)/$(1).txt +limit_us=$(RING_LIMIT_US) $(2) \
	  > $(RING_CASES)/$(1).log 2>&1; test $$? -ne 0
	grep '^RING REPLAY' $(RING_CASES)/$(1).log | tail -1 | grep -x '$(3)'
endef

test-ring-replay: ring-replay-build
	@mkdir -p $(RING_CASES)
	$(call ring_case,ring_wrong_byte,,RING REPLAY FAIL: 1 errors$(,) first: sequence bist step [0-9]* (line [0-9]*): ring_out 01$(,) expected 02)
	$(call ring_case,ring_short_poll,+sequence=bist,RING REPLAY FAIL: [0-9]* errors$(,) first: sequence bist step [0-9]* (line [0-9]*): loop of step [0-9]* not left after 5 passes)
	$(call ring_case,ring_no_table_valid,+sequence=table,RING REPLAY FAIL: 2 errors$(,) first: table: no COMMAND.TABLE_VALID sent)
	$(MAKE) --no-print-directory -f $(RING_MAKEFILE) ring-sequences RING_SEQUENCES=$(RING_CASES)/ring_wrong_byte.txt \
	  > $(RING_CASES)/ring_sequences.log 2>&1; test $$? -ne 0
	grep -q '^-.* cycle 81 02' $(RING_CASES)/ring_sequences.log
	@echo "test-ring-replay: every case failed as it must"

# NETLISTS
# The top's netlist after its last ECO round with the partition's netlist for
# its four instances, the kit's cell and SRAM models, and the scan shift's
# copy of the cell models with 0.1 ns on every flop output. Each sequence runs
# in its own simulation, up to three at once.
RING_TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
RING_PART_NETLIST ?= $(PART_RESULTS)/6_final.v
RING_NETLIST_OUT = $(RING_OUT)/netlist
RING_NETLIST_JOBS ?= 3
RING_NETLIST_MODELS = $(SCAN_CELLS)/sg13g2_udp.v \
  $(foreach m,RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist,$(SCAN_SRAM)/$(m).v)

ring-replay-netlist:
	@mkdir -p $(RING_NETLIST_OUT)
	@for file in $(RING_TOP_NETLIST) $(RING_PART_NETLIST); do \
	  test -f $$file || { echo "RING REPLAY FAIL: missing netlist $$file"; exit 1; }; \
	done
	python3 -c "import sys; sys.path.insert(0, 'tests/scan'); import scan_shift; \
	  scan_shift.delayed_stdcell(sys.argv[1], sys.argv[2])" \
	  $(SCAN_CELLS)/sg13g2_stdcell.v $(RING_NETLIST_OUT)/sg13g2_stdcell_delayed.v
	iverilog -g2012 -DFUNCTIONAL -DNETLIST -s ring_replay_tb -o $(RING_NETLIST_OUT)/ring_replay.vvp \
	  $(RING_TB) $(RING_TOP_NETLIST) $(RING_PART_NETLIST) $(RING_NETLIST_OUT)/sg13g2_stdcell_delayed.v \
	  $(RING_NETLIST_MODELS) > $(RING_NETLIST_OUT)/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(RING_NETLIST_OUT)/compile.log | tail -20; echo "RING REPLAY FAIL: compile"; exit 1; }
	@echo $(RING_NAMES) | tr ' ' '\n' | xargs -P $(RING_NETLIST_JOBS) -I{} sh -c \
	  'vvp -n $(RING_NETLIST_OUT)/ring_replay.vvp +sequences=$(RING_SEQUENCES) +sequence={} +limit_us=$(RING_LIMIT_US) \
	    > $(RING_NETLIST_OUT)/{}.log 2>&1; echo $$? > $(RING_NETLIST_OUT)/{}.status'
	@failed=""; for name in $(RING_NAMES); do \
	  log=$(RING_NETLIST_OUT)/$$name.log; \
	  grep -E '^(sequence [a-z]+:|  loop|ERROR)' $$log; \
	  status=$$(cat $(RING_NETLIST_OUT)/$$name.status); \
	  result=$$(grep '^RING REPLAY' $$log | tail -1); \
	  if [ "$$status" != 0 ] || [ "$${result%%:*}" != "RING REPLAY PASS" ]; then failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "RING REPLAY FAIL: netlist sequences$$failed"; exit 1; fi; \
	echo "RING REPLAY PASS: netlist, sequences $(RING_NAMES)"
