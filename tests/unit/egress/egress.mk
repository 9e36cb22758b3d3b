# egress unit test (Verilator)

DATAPLANE_BUILD ?= build/dataplane
DATAPLANE_VERILATOR ?= verilator
DATAPLANE_SRAM_WRAPPERS ?= rtl/sram_256x32.sv rtl/sram_256x64.sv
DATAPLANE_SRAM_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
DATAPLANE_RTL ?= rtl
DATAPLANE_FLAGS ?= --binary --timing --assert -j 4 -DFUNCTIONAL -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN

EGRESS_SEEDS ?= 1 2 3

EGRESS_SOURCES := $(DATAPLANE_RTL)/lzjh_pkg.sv $(DATAPLANE_RTL)/cmp_egress.sv $(DATAPLANE_SRAM_WRAPPERS) $(DATAPLANE_SRAM_MODELS) \
  tests/unit/egress/egress_tb.sv

.PHONY: egress-test
egress-test:
	mkdir -p $(DATAPLANE_BUILD)/egress
	$(DATAPLANE_VERILATOR) $(DATAPLANE_FLAGS) --top-module egress_tb --Mdir $(DATAPLANE_BUILD)/egress -o egress_tb $(EGRESS_SOURCES)
	for seed in $(EGRESS_SEEDS); do $(DATAPLANE_BUILD)/egress/egress_tb +seed=$$seed || exit 1; done
