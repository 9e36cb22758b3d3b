# langholm_cmp: the top, an L around the cipher engine, with four placed partitions

export DESIGN_NAME = langholm_cmp
export DESIGN_NICKNAME = langholm_cmp
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(ROOT)/constraints/langholm_cmp/func.sdc

# kit views and the partition's abstract
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(PARTITION_VIEWS)/lzjh_partition.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS) $(PARTITION_VIEWS)/lzjh_partition_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS) $(PARTITION_VIEWS)/lzjh_partition_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
# The die is the square of side S = 3q + 2c, 234 x 13.44 um, derived in the specification's
# floorplan section; the cipher engine takes its northeast quarter.
export DIE_AREA = 0 0 3144.96 3144.96
export CORE_AREA = 0 0 3144.96 3144.96
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export MACRO_PLACE_HALO = 5 5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
export PLACE_DENSITY = 0.65
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export TNS_END_PERCENT = 100
