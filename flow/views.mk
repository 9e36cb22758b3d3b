# hand-off views of both levels, from each level's final routed database, in build/views/LEVEL
#
# A level's views are rewritten when the checksums of its final outputs, of the views' scripts or
# of its constraints change, and the top's also when the partition's views change. The final
# outputs are read as they stand and never rebuilt from here, so that the views never start a
# layout stage: run them after the flow (make final). A missing output fails. MANIFEST lists
# every view with its checksum.

VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_SCRIPTS := $(sort $(wildcard flow/scripts/views_*)) flow/scripts/via_resistance.tcl
VIEW_FINALS = $(foreach view,odb v gds,$(FLOW_BUILD)/$(1)/final.$(view))
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
GDS_LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map

# The platform has one set of extraction rules, at nominal RC. The slow and fast corners take
# its capacitance times the spread of the kit's other rule sets, 1.12 for maximum and 0.88 for
# minimum RC, which are the corners that sign-off times.
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
RC_SCALE_slow := 1.12
RC_SCALE_typ := 1
RC_SCALE_fast := 0.88

# Every fourth Metal4 and Metal5 track from the level's origin is reserved, as the
# specification's section on reserved tracks and power gives them. The router keeps its wires
# the layers' spacing (0.21 um) from a thin obstruction 0.1 um wide on each line, so a band of
# 0.26 um on either side of the line is free: layer, pitch and half-width of that band.
RESERVED_LINES := Metal4 1.92 0.26 Metal5 1.68 0.26
# the SRAMs own Metal1 to Metal4, so Metal4 is not reserved over them
RESERVED_MACROS := RM_IHPSG13_1P_[0-9]+x[0-9]+_c2_bm_bist
RESERVED_MACRO_LAYERS := Metal4
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# the libraries of each corner; the top reads the partition's own view of the corner
VIEW_CELL_LIBS_slow = $(STDCELL_LIB_slow) $(SRAM_SLOW_LIBS)
VIEW_CELL_LIBS_typ = $(STDCELL_LIB_typ) $(SRAM_TYP_LIBS)
VIEW_CELL_LIBS_fast = $(STDCELL_LIB_fast) $(SRAM_FAST_LIBS)
VIEW_LIBS_lzjh_partition = $(VIEW_CELL_LIBS_$(1))
VIEW_LIBS_langholm_cmp = $(VIEW_CELL_LIBS_$(1)) $(abspath $(VIEWS))/lzjh_partition/lzjh_partition_$(1).lib

# what each level's GDS must hold, and how its LEF differs
VIEW_GDS_SOURCES_lzjh_partition := $(SRAM_GDS)
VIEW_GDS_SOURCES_langholm_cmp := $(SRAM_GDS) $(FLOW_BUILD)/lzjh_partition/final.gds
VIEW_LEF_OPTIONS_lzjh_partition = --open TopMetal1
VIEW_LEF_OPTIONS_langholm_cmp = --keepout $$(cat $(VIEWS)/langholm_cmp/work/keepout.txt)
VIEW_INPUTS_lzjh_partition :=
VIEW_INPUTS_langholm_cmp := $(VIEWS)/lzjh_partition/MANIFEST

VIEW_ENV = $(FLOW_ENV) LEVEL=$(1) STAGE_DB=$(abspath $(FLOW_BUILD))/$(1)/final.odb

.SECONDEXPANSION:
$(VIEWS)/%/views.sum: $$(VIEW_INPUTS_$$*) FORCE
	$(call checksums,,$(call VIEW_FINALS,$*) $(VIEW_SCRIPTS) flow/views.mk $(LAYOUT_HOOKS) constraints/$*/func.sdc \
	  constraints/$*/shift.sdc $(VIEW_GDS_SOURCES_$*))

$(VIEWS)/%/MANIFEST: $(VIEWS)/%/views.sum
	find $(VIEWS)/$* -mindepth 1 -maxdepth 1 ! -name views.sum -exec rm -rf {} +
	mkdir -p $(VIEWS)/$*/work

# netlists, abstract and keep-out
	cp $(FLOW_BUILD)/$*/final.v $(VIEWS)/$*/$*.v
	$(call VIEW_ENV,$*) VIEWS=$(abspath $(VIEWS))/$* RAW_LEF=$(abspath $(VIEWS))/$*/work/raw.lef \
	  KEEPOUT=$(abspath $(VIEWS))/$*/work/keepout.txt \
	  $(PNR_SCRIPT) flow/scripts/views_layout.tcl > $(VIEWS)/$*/work/layout.log 2>&1

# GDS with every macro, and the LEF drawn from it
	$(KLAYOUT_PYTHON) flow/scripts/views_gds.py $(FLOW_BUILD)/$*/final.gds $(VIEWS)/$*/$*.gds $(VIEWS)/$*/work/gds.txt \
	  $(VIEW_GDS_SOURCES_$*) > $(VIEWS)/$*/work/gds.log 2>&1
	$(KLAYOUT_PYTHON) flow/scripts/views_lef.py $(VIEWS)/$*/work/raw.lef $(VIEWS)/$*/$*.gds $(TECH_LEF) $(GDS_LAYER_MAP) \
	  $(VIEWS)/$*/$*.lef $(VIEWS)/$*/work/lef.txt --reserved $(RESERVED_LINES) --macros '$(RESERVED_MACROS)' $(RESERVED_MACRO_LAYERS) \
	  $(VIEW_LEF_OPTIONS_$*) > $(VIEWS)/$*/work/lef.log 2>&1

# parasitics at nominal RC, then at each corner's
	$(call VIEW_ENV,$*) TECH_LEF=$(TECH_LEF) RCX_RULES=$(RCX_RULES) SPEF=$(abspath $(VIEWS))/$*/work/nominal.spef \
	  $(PNR_SCRIPT) flow/scripts/views_spef.tcl > $(VIEWS)/$*/work/spef.log 2>&1
	for corner in $(VIEW_CORNERS); do \
	  scale=$$(case $$corner in slow) echo $(RC_SCALE_slow);; typ) echo $(RC_SCALE_typ);; fast) echo $(RC_SCALE_fast);; esac); \
	  sed "0,/^\*C_UNIT 1 PF/s//*C_UNIT $$scale PF/" $(VIEWS)/$*/work/nominal.spef > $(VIEWS)/$*/$*_$$corner.spef; \
	done
	grep -q '^\*C_UNIT $(RC_SCALE_slow) PF' $(VIEWS)/$*/$*_slow.spef

# constraints by mode, as sign-off reads them
	for mode in func shift; do \
	  $(call VIEW_ENV,$*) LIBS="$(call VIEW_LIBS_$*,slow)" STAGE_SDC=$(ROOT)/constraints/$*/$$mode.sdc \
	  SDC=$(abspath $(VIEWS))/$*/$*_$$mode.sdc $(PNR_SCRIPT) flow/scripts/views_sdc.tcl > $(VIEWS)/$*/work/sdc_$$mode.log 2>&1 || exit 1; \
	done

# timing views, one corner a session, from constraints without the driving cells, which name
# a cell of the slow library
	grep -v '^set_driving_cell' constraints/$*/func.sdc > $(VIEWS)/$*/work/views.sdc
	for corner in $(VIEW_CORNERS); do \
	  libs="$$(case $$corner in slow) echo '$(call VIEW_LIBS_$*,slow)';; typ) echo '$(call VIEW_LIBS_$*,typ)';; fast) echo '$(call VIEW_LIBS_$*,fast)';; esac)"; \
	  $(call VIEW_ENV,$*) LIBS="$$libs" STAGE_SDC=$(abspath $(VIEWS))/$*/work/views.sdc SPEF=$(abspath $(VIEWS))/$*/$*_$$corner.spef \
	  LIBRARY=$*_$$corner LIBERTY=$(abspath $(VIEWS))/$*/$*_$$corner.lib \
	  $(PNR_SCRIPT) flow/scripts/views_timing.tcl > $(VIEWS)/$*/work/timing_$$corner.log 2>&1 || exit 1; \
	done

	cd $(VIEWS)/$* && md5sum $*.gds $*.lef $(foreach corner,$(VIEW_CORNERS),$*_$(corner).lib) $*.v $*_supply.v \
	  $(foreach corner,$(VIEW_CORNERS),$*_$(corner).spef) $*_func.sdc $*_shift.sdc > MANIFEST.new
	mv $(VIEWS)/$*/MANIFEST.new $@

.PHONY: views $(addprefix views-,$(LEVELS))
views: $(addprefix views-,$(LEVELS))
$(addprefix views-,$(LEVELS)): views-%: $(VIEWS)/%/MANIFEST

# the partition's timing views against its routed timing
#
# At each corner the port slacks of the routed partition, with that corner's parasitics, are
# compared with those of a netlist that holds only the view. The hand-off views and the abstract
# that the top is built with are both checked. A difference above 1% of the period fails, the
# tolerance that sign-off gives a rebuilt Liberty's figures, taken of the period because hold
# requirements lie near zero. The bad-input target compares the slow view at the fast corner.
VIEWS_CHECK := $(VIEWS)/check
VIEWS_CHECK_LIMIT_PS := 66.7
VIEWS_CHECK_SETS := views abstract
VIEW_OF_views = $(abspath $(VIEWS))/lzjh_partition/lzjh_partition_$(1).lib
VIEW_OF_abstract = $(abspath $(ABSTRACT))/lzjh_partition_$(1).lib
VIEW_CHECK_ENV = $(FLOW_ENV) STAGE_SDC=$(abspath $(VIEWS))/lzjh_partition/work/views.sdc
VIEW_CHECK_ROUTED = $(VIEW_CHECK_ENV) LIBS="$(call VIEW_LIBS_lzjh_partition,$(1))" \
	STAGE_DB=$(abspath $(FLOW_BUILD))/lzjh_partition/final.odb SPEF=$(abspath $(VIEWS))/lzjh_partition/lzjh_partition_$(1).spef \
	REPORT=$(abspath $(VIEWS_CHECK))/routed_$(1).txt $(PNR_SCRIPT) flow/scripts/views_check_timing.tcl > $(VIEWS_CHECK)/routed_$(1).log 2>&1
VIEW_CHECK_VIEW = $(PYTHON) flow/scripts/views_check.py wrapper $(2) $(VIEWS_CHECK)/wrapper_$(1).v && \
	$(VIEW_CHECK_ENV) LIBS="" VIEW=$(2) WRAPPER=$(abspath $(VIEWS_CHECK))/wrapper_$(1).v REPORT=$(abspath $(VIEWS_CHECK))/view_$(1).txt \
	$(PNR_SCRIPT) flow/scripts/views_check_timing.tcl > $(VIEWS_CHECK)/view_$(1).log 2>&1
VIEW_CHECK_COMPARE = $(PYTHON) flow/scripts/views_check.py compare "$(1)" $(VIEWS_CHECK)/routed_$(2).txt $(VIEWS_CHECK)/view_$(3).txt \
	$(VIEWS_CHECK_LIMIT_PS)

.PHONY: views-check views-check-bad
views-check: $(VIEWS)/lzjh_partition/MANIFEST
	rm -rf $(VIEWS_CHECK)
	mkdir -p $(VIEWS_CHECK)
	status=0; \
	  $(foreach corner,$(VIEW_CORNERS),$(call VIEW_CHECK_ROUTED,$(corner)) || status=1; \
	    $(foreach set,$(VIEWS_CHECK_SETS),$(call VIEW_CHECK_VIEW,$(set)_$(corner),$(call VIEW_OF_$(set),$(corner))) || status=1; \
	      $(call VIEW_CHECK_COMPARE,$(set) $(corner),$(corner),$(set)_$(corner)) || status=1;)) \
	  exit $$status

views-check-bad: $(VIEWS)/lzjh_partition/MANIFEST
	mkdir -p $(VIEWS_CHECK)
	$(call VIEW_CHECK_ROUTED,fast)
	$(call VIEW_CHECK_VIEW,views_slow,$(call VIEW_OF_views,slow))
	! $(call VIEW_CHECK_COMPARE,the slow view at the fast corner,fast,views_slow)

# the GDS check on planted faults in a copy of the partition's GDS: an emptied SRAM cell must be
# read in again from the kit, and an SRAM cell that differs from the kit's and a referenced cell
# without shapes must fail
VIEWS_BAD := $(VIEWS)/bad
VIEWS_BAD_MACRO := RM_IHPSG13_1P_256x64_c2_bm_bist

.PHONY: views-gds-bad
views-gds-bad:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	$(KLAYOUT_PYTHON) flow/scripts/views_bad_gds.py $(FLOW_BUILD)/lzjh_partition/final.gds $(VIEWS_BAD)/emptied.gds emptied $(VIEWS_BAD_MACRO)
	$(KLAYOUT_PYTHON) flow/scripts/views_gds.py $(VIEWS_BAD)/emptied.gds $(VIEWS_BAD)/mended.gds $(VIEWS_BAD)/emptied.txt \
	  $(VIEW_GDS_SOURCES_lzjh_partition) > $(VIEWS_BAD)/emptied.log 2>&1
	grep '^$(VIEWS_BAD_MACRO): empty, merged' $(VIEWS_BAD)/emptied.txt
	$(KLAYOUT_PYTHON) flow/scripts/views_gds.py $(VIEWS_BAD)/mended.gds $(VIEWS_BAD)/again.gds $(VIEWS_BAD)/mended.txt \
	  $(VIEW_GDS_SOURCES_lzjh_partition) > $(VIEWS_BAD)/mended.log 2>&1
	grep '^$(VIEWS_BAD_MACRO): held' $(VIEWS_BAD)/mended.txt
	$(KLAYOUT_PYTHON) flow/scripts/views_bad_gds.py $(FLOW_BUILD)/lzjh_partition/final.gds $(VIEWS_BAD)/changed.gds changed $(VIEWS_BAD_MACRO)
	! $(KLAYOUT_PYTHON) flow/scripts/views_gds.py $(VIEWS_BAD)/changed.gds $(VIEWS_BAD)/changed_out.gds $(VIEWS_BAD)/changed.txt \
	  $(VIEW_GDS_SOURCES_lzjh_partition) > $(VIEWS_BAD)/changed.log 2>&1
	grep '^$(VIEWS_BAD_MACRO): differs' $(VIEWS_BAD)/changed.txt
	$(KLAYOUT_PYTHON) flow/scripts/views_bad_gds.py $(FLOW_BUILD)/lzjh_partition/final.gds $(VIEWS_BAD)/empty.gds empty
	! $(KLAYOUT_PYTHON) flow/scripts/views_gds.py $(VIEWS_BAD)/empty.gds $(VIEWS_BAD)/empty_out.gds $(VIEWS_BAD)/empty.txt \
	  $(VIEW_GDS_SOURCES_lzjh_partition) > $(VIEWS_BAD)/empty.log 2>&1
	grep '^empty cells: 1 planted_empty_cell' $(VIEWS_BAD)/empty.txt
