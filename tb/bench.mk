# top-level testbench, built by Verilator and by the project's simulator, run from the project's root

BENCH_DESIGN := designs/langholm_cmp.json
BENCH_BUILD := $(BUILD)/bench
BENCH_TOP := langholm_cmp_tb
BENCH_PERIOD_NS := 6.667
BENCH_SEED ?= 1

BENCH_RTL = $(shell python3 scripts/rtl_files.py $(BENCH_DESIGN))
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['bench']['files']))")
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(entry.replace(' ', ',') for entry in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))")

# behavioural models of the kit's SRAMs and of the cells that the RTL instantiates
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

BENCH_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -O1 -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY=

.PHONY: bench bench-build bench-sim

bench-build:
	mkdir -p $(BENCH_BUILD)
	verilator $(BENCH_VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(BENCH_BUILD)/obj -o bench \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 || (tail -20 $(BENCH_BUILD)/build.log; false)

# every run in turn; a run passes when its last line is BENCH PASS
bench: bench-build
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/run.$${run//[^a-z0-9_=]/_}.log; \
	  $(BENCH_BUILD)/obj/bench $${run//,/ } +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  echo "$$run: $${verdict:-no verdict} ($${seconds:-?} s)"; \
	  grep -h '^FIGURE' $$log | sed 's/^/  /'; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# the same runs in the simulator, from a random start state of the design
bench-sim:
	@mkdir -p $(BENCH_BUILD)/sim
	@printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/sim/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/sim/run.$${run//[^a-z0-9_=]/_}.log; \
	  $(call SIM_BENCH,$(BENCH_BUILD)/sim/files.f,$(BENCH_TOP),langholm_cmp,$(BENCH_SEED)) \
	    $$(echo $${run//,/ } | tr ' ' '\n' | grep -v '^+verilator' | tr '\n' ' ') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "$$run: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
