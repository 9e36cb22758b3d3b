LANE_BUILD ?= build/lane
VERILATOR ?= verilator
PYTHON ?= python3

LANE_RTL = rtl/lzjh_pkg.sv rtl/clock_gate.sv rtl/lzjh_lookahead.sv rtl/lzjh_match_extend.sv \
           rtl/lzjh_trie_search.sv rtl/lzjh_packer.sv rtl/lzjh_lane.sv
LANE_TB = tests/unit/lane/sg13g2_slgcp_1.sv tests/unit/lane/lzjh_lane_slot_model.sv \
          tests/unit/lane/lzjh_lane_tb.sv
LANE_SEED ?= 1

.PHONY: lane-test lane-lint

lane-test: $(LANE_BUILD)/vectors.txt $(LANE_BUILD)/obj/Vlzjh_lane_tb
	$(LANE_BUILD)/obj/Vlzjh_lane_tb +vectors=$(LANE_BUILD)/vectors.txt +verilator+seed+$(LANE_SEED)

lane-lint:
	$(VERILATOR) --lint-only --top-module lzjh_lane $(LANE_RTL) tests/unit/lane/sg13g2_slgcp_1.sv

$(LANE_BUILD)/vectors.txt: tests/unit/lane/lane_vectors.py model/lzjh.py
	mkdir -p $(LANE_BUILD)
	$(PYTHON) tests/unit/lane/lane_vectors.py $@

$(LANE_BUILD)/obj/Vlzjh_lane_tb: $(LANE_RTL) $(LANE_TB)
	$(VERILATOR) --binary --timing --assert -j 4 -Wno-fatal --top-module lzjh_lane_tb \
	  -Mdir $(LANE_BUILD)/obj $(LANE_RTL) $(LANE_TB)
