# antenna rules on the top's merged GDS, with a diode counted only on the layers that already
# join it (outside CI: about 17 minutes and 5.5 GB with 4 threads)
#
# The top's router does not repair the nets that cross a partition's edge against the gates inside
# it, and the kit's own deck counts a diode that only a higher metal joins.
ANTENNA_BUILD := $(BUILD)/antenna
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_GDS := $(FLOW_BUILD)/langholm_cmp/final.gds

.PHONY: antenna-strict antenna-strict-bad
antenna-strict: $(ANTENNA_GDS)
	$(PYTHON) scripts/antenna_strict.py $(ANTENNA_DECK) $(abspath $<) langholm_cmp $(ANTENNA_BUILD)/top $(TOOL_THREADS)

# the same rules must fail on the top without its own diodes
antenna-strict-bad: $(ANTENNA_GDS)
	mkdir -p $(ANTENNA_BUILD)/bad
	$(KLAYOUT_PYTHON) tests/cases/antenna/bad_gds.py $< $(ANTENNA_BUILD)/bad/top.gds langholm_cmp
	! $(PYTHON) scripts/antenna_strict.py $(ANTENNA_DECK) $(abspath $(ANTENNA_BUILD))/bad/top.gds langholm_cmp \
	  $(ANTENNA_BUILD)/bad $(TOOL_THREADS) > $(ANTENNA_BUILD)/bad/check.log 2>&1
	cat $(ANTENNA_BUILD)/bad/check.log
	grep -q '^FAIL antenna.strict: [1-9][0-9]* items' $(ANTENNA_BUILD)/bad/check.log
