# langholm_cmp: the top, an L around the cipher engine, with four placed partitions

export DESIGN_NAME = langholm_cmp
export DESIGN_NICKNAME = langholm_cmp
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(ROOT)/constraints/langholm_cmp/func.sdc

# kit views and the partition's abstract
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(PARTITION_VIEWS)/lzjh_partition.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FLOW_SRAM_SLOW_LIBS) $(PARTITION_VIEWS)/lzjh_partition_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS) $(PARTITION_VIEWS)/lzjh_partition_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
# The die is the square of side S = 3q + 2c, 255 x 13.44 um, sized in the specification's outline
# section; the cipher engine takes its northeast quarter.
export DIE_AREA = 0 0 3427.20 3427.20
export CORE_AREA = 0 0 3427.20 3427.20
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
# the ingress pins take every track of their channel
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_post_floorplan.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_post_pdn.tcl
export MACRO_PLACE_HALO = 5 5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
export PLACE_DENSITY = 0.65
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/placing.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/placing.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/placing.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/top_placing.tcl
export TNS_END_PERCENT = 100

# clock tree
# The partitions' views carry their trees' latency, which the top's tree is balanced against.
# Only the root net gets the tree's non-default rule. Since the partitions' views cover over a
# quarter of the core, the tree builder otherwise gives it to every trunk, whose Metal4 spacing of
# 0.56 um lets a trunk drop onto a buffer's pin only where three tracks are free. Elsewhere it
# jogged on Metal2 and Metal3 (40 pieces on run t32, 6 on the same placement with the rule on the
# root alone).
# The skew bound is 0.2 ns: at S = 3427.2 um with 0.3 ns the scheduler's worst paths launched 0.6 ns
# after their registers' clock and missed sign-off setup by 0.036 ns; 0.45 ns and 0.1 ns missed by
# 0.094 ns and 0.122 ns, and 0.2 ns met with 0.045 ns (runs t35h to t35k, before far sinks kept to
# leaves of their own leaf's arrival).
export CTS_ARGS = -max_skew 0.2 -apply_ndr root_only
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_placing.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export KEEP_REGISTER_PLACES = 1
# Sinks that the tree builder hangs far from their leaf buffer (run t27: two egress registers 136 um
# away, 218 ps of clock slew at the typical corner) move to a nearer leaf buffer with room, or get a
# leaf buffer of their own.
export FAR_CLOCK_SINKS = 1
export FAR_CLOCK_REACH = 100
export FAR_CLOCK_MOVE = 60
# The tree builder times each partition's clock pin by its latest register, so that the partitions'
# registers ran 0.34 ns early on average (run t28, slow corner): a chain of clock buffers ahead of
# each pin brings their mean latency to the top registers' mean.
export PARTITION_CLOCK_BUFFER = sg13g2_buf_8
export PARTITION_CLOCK_CHAIN = 6
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl
# Clock buffers on a trunk move out from under the Metal4 straps, as in the partition.
export TRUNK_BUFFERS_OFF_STRAPS = 1
# Late data read 15% slower than the tables, the layout tool's default for designs with clock gates,
# and 0.2 ns kept in hand after the tree: at 5% and 0.05 ns the routed top missed setup by 0.563 ns
# over 1488 endpoints (run t12), at 15% and 0.2 ns by 38.9 ns in all (run t13b).
export TIMING_AIM = 1.15
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.1
export SKIP_REPORT_METRICS = 1
# shift-mode hold at the register port's inputs
export DELAYED_INPUTS = s_axil_aresetn s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready
export PORT_DELAY_CELL = sg13g2_dlygate4sd3_1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_global_route.tcl
export ROUTING_ADJUSTMENTS = Metal2 0.5 Metal3 0.4 Metal4-TopMetal1 0.15
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_pre_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_route.tcl
# Sign-off's slow corner reads 12% more wire capacitance than the repair's extraction at nominal
# RC, which cost the partition's SRAM loops 0.3 ns (run p6).
export ROUTED_SETUP_MARGIN = 0.2
export ROUTED_HOLD_MARGIN = 0.05
# ECO rounds on sign-off's reading after the routed repair: the top's last misses were 0.258 ns
# over 707 endpoints (run t14). Read at nominal wire capacitance with a margin of 0.35 ns, the
# rounds ended at +0.279 ns on scheduler paths that sign-off read at -0.034 ns (S = 3427.2 um), about
# 5.5% of their delay; late data are now read 6% slower there, with a margin of 0.1 ns.
export ECO_SETUP_MARGIN = 0.1
export ECO_LATE = 1.06
# A last routed round of hold repair in shift mode, for the register port and the raw resets, is
# left out: it took 20 minutes and left shift-mode hold at -0.056 ns (run t11).
export SHIFT_HOLD_REPAIR = 0
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# layout
export ADDITIONAL_GDS = $(SRAM_GDS) $(PARTITION_GDS)
