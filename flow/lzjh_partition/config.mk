# lzjh_partition: hardened once, placed four times

export DESIGN_NAME = lzjh_partition
export DESIGN_NICKNAME = lzjh_partition
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(ROOT)/constraints/lzjh_partition/func.sdc

# kit views
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FLOW_SRAM_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
# The outline is 747 x 1.92 um by 670 x 1.68 um, sized in the specification's outline section for
# 62% routed utilization.
# The rows keep two sites from the east and west edges and four tracks from the south and north
# edges, so that no rail reaches the outline.
export DIE_AREA = 0 0 1434.24 1125.60
export CORE_AREA = 0.96 1.68 1433.28 1123.92
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/partition_pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/partition_floorplan.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/partition_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/reserved_supply.tcl
export MACRO_PLACE_HALO = 5 5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.58
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/placing.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/placing.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/placing.tcl
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/placing.tcl

# clock tree
export CTS_ARGS = -max_skew 0.15
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/placing.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# Clock buffers on a trunk move out from under the Metal4 straps, so that their pins reach Metal4 with
# no jog beyond the pin-access allowance.
export TRUNK_BUFFERS_OFF_STRAPS = 1
# Late data read 5% slower than the tables. The layout tool's default for designs with clock gates,
# 15%, read the routed partition 1.7 ns worse than sign-off did (run s1) and spent area on it;
# repairs that read the tables alone left the partition's SRAM loops 0.3 ns short (run p8).
export TIMING_AIM = 1.05
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1
export SKIP_REPORT_METRICS = 1

# routing
# The exits past the upper south SRAM row carry slot 0's buses on Metal2 and Metal4, so those
# layers keep most of their capacity.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export ROUTING_ADJUSTMENTS = Metal2 0.2 Metal3 0.2 Metal4-Metal5 0.05
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_route.tcl
# Sign-off's slow corner reads 12% more wire capacitance than the repair's extraction at nominal
# RC, which cost the partition's SRAM loops 0.3 ns (run p6).
export ROUTED_SETUP_MARGIN = 0.2
export ROUTED_HOLD_MARGIN = 0.05
export ECO_SETUP_MARGIN =
export ECO_LATE = 1
export SHIFT_HOLD_REPAIR = 0
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# layout
export ADDITIONAL_GDS = $(SRAM_GDS)
