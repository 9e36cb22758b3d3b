# partition unit test, run from the repository root with make -f tests/unit/partition/partition.mk partition-test

PARTITION_DIR := tests/unit/partition
PARTITION_BUILD ?= build/partition
PARTITION_SEED ?= 1
PARTITION_ROUNDS ?= 24
PARTITION_PLAN ?= $(PARTITION_BUILD)/plan_$(PARTITION_SEED).txt
PARTITION_PLAN_SCRIPT ?= $(PARTITION_DIR)/make_plan.py
PARTITION_CASES ?= directed workload incompressible tagwrap
VERILATOR ?= verilator
PYTHON ?= python3

PARTITION_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PARTITION_MODELS := \
  $(PARTITION_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(PARTITION_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(PARTITION_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PARTITION_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PARTITION_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

PARTITION_RTL ?= rtl/lzjh_pkg.sv $(filter-out rtl/lzjh_pkg.sv,$(wildcard rtl/lzjh_*.sv)) \
  rtl/sram_256x32.sv rtl/sram_256x64.sv rtl/clock_gate.sv rtl/reset_sync.sv

PARTITION_FLAGS := --binary --timing -j 4 --build-jobs 4 -Wno-fatal --timescale 1ns/10ps \
  -DFUNCTIONAL --top-module tb_partition -Mdir $(PARTITION_BUILD)/obj

.PHONY: partition-test partition-lint

$(PARTITION_BUILD)/obj/Vtb_partition: $(PARTITION_RTL) $(PARTITION_DIR)/tb_partition.sv $(PARTITION_DIR)/kit.vlt
	mkdir -p $(PARTITION_BUILD)
	$(VERILATOR) $(PARTITION_FLAGS) $(PARTITION_DIR)/kit.vlt $(PARTITION_RTL) $(PARTITION_MODELS) \
	  $(PARTITION_DIR)/tb_partition.sv > $(PARTITION_BUILD)/verilator.log 2>&1 || (cat $(PARTITION_BUILD)/verilator.log; exit 1)

$(PARTITION_PLAN): $(PARTITION_PLAN_SCRIPT) $(PARTITION_DIR)/make_plan.py model/lzjh.py
	mkdir -p $(PARTITION_BUILD)
	$(PYTHON) $(PARTITION_PLAN_SCRIPT) --seed $(PARTITION_SEED) --rounds $(PARTITION_ROUNDS) $@

$(PARTITION_BUILD)/case_%.txt: tests/cases/%.packets.hex $(PARTITION_DIR)/make_plan.py model/lzjh.py
	mkdir -p $(PARTITION_BUILD)
	$(PYTHON) $(PARTITION_DIR)/make_plan.py --case tests/cases/$* $@

partition-test: $(PARTITION_BUILD)/obj/Vtb_partition $(PARTITION_PLAN) $(PARTITION_CASES:%=$(PARTITION_BUILD)/case_%.txt)
	$(PARTITION_BUILD)/obj/Vtb_partition +plan=$(PARTITION_PLAN) +verilator+seed+$(PARTITION_SEED) +verilator+rand+reset+2
	for name in $(PARTITION_CASES); do \
	  $(PARTITION_BUILD)/obj/Vtb_partition +plan=$(PARTITION_BUILD)/case_$$name.txt +verilator+seed+$(PARTITION_SEED) \
	    +verilator+rand+reset+2 || exit 1; \
	done

# the assertions sample the reset in their disable condition, which Verilator reports as a mixed reset
partition-lint:
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --timescale 1ns/10ps -DFUNCTIONAL --top-module lzjh_partition $(PARTITION_DIR)/kit.vlt \
	  $(PARTITION_RTL) $(PARTITION_MODELS)
