# top smoke test, run from the repository root with make -f tests/unit/top/top.mk top-smoke

TOP_DIR := tests/unit/top
TOP_BUILD ?= build/top
TOP_SEED ?= 1
VERILATOR ?= verilator
PYTHON ?= python3

TOP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TOP_MODELS := \
  $(TOP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(TOP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(TOP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TOP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(TOP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

TOP_RTL ?= rtl/lzjh_pkg.sv $(filter-out rtl/lzjh_pkg.sv,$(wildcard rtl/*.sv))

TOP_FLAGS := --binary --timing --assert -j 4 --build-jobs 4 -Wno-fatal --timescale 1ns/10ps \
  -DFUNCTIONAL --top-module top_smoke_tb -Mdir $(TOP_BUILD)/obj

.PHONY: top-smoke top-lint

$(TOP_BUILD)/obj/Vtop_smoke_tb: $(TOP_RTL) $(TOP_DIR)/top_smoke_tb.sv $(TOP_DIR)/top.vlt
	mkdir -p $(TOP_BUILD)
	$(VERILATOR) $(TOP_FLAGS) $(TOP_DIR)/top.vlt $(TOP_RTL) $(TOP_MODELS) \
	  $(TOP_DIR)/top_smoke_tb.sv > $(TOP_BUILD)/verilator.log 2>&1 || (cat $(TOP_BUILD)/verilator.log; exit 1)

top-smoke: $(TOP_BUILD)/obj/Vtop_smoke_tb
	$(TOP_BUILD)/obj/Vtop_smoke_tb +verilator+seed+$(TOP_SEED) \
	  +input_log=$(TOP_BUILD)/input_packets.txt +output_log=$(TOP_BUILD)/output_packets.txt
	$(PYTHON) $(TOP_DIR)/check_smoke.py $(TOP_BUILD)/input_packets.txt $(TOP_BUILD)/output_packets.txt

top-lint:
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --timescale 1ns/10ps -DFUNCTIONAL \
	  --top-module langholm_cmp $(TOP_DIR)/top.vlt $(TOP_RTL) $(TOP_MODELS)
