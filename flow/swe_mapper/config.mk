# swe_mapper flow settings

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = swe_mapper
export DESIGN_NICKNAME = swe_mapper
export SWE_FLOW_DIR = $(PROJECT_ROOT)/flow/swe_mapper
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common

# Inputs
SWE_BUILD ?= $(PROJECT_ROOT)/build/swe_mapper
SWE_PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/swe_correlator/views
export SWE_PARTITION_LEF ?= $(SWE_PARTITION_VIEWS)/swe_correlator.lef
SWE_PARTITION_LIB_SLOW ?= $(SWE_PARTITION_VIEWS)/swe_correlator_slow_budget.lib
SWE_PARTITION_LIB_FAST ?= $(SWE_PARTITION_VIEWS)/swe_correlator_fast_budget.lib
export SYNTH_NETLIST_FILES = $(SWE_BUILD)/synth/swe_mapper.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/swe_mapper_func.sdc
export SWE_SCAN_FREE = 1
export SWE_SRAM_LEF = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
export ADDITIONAL_LEFS = $(SWE_SRAM_LEF) $(SWE_PARTITION_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                         $(SWE_PARTITION_LIB_SLOW)
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(SWE_PARTITION_LIB_FAST)
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export CORNERS = slow fast
# Wire parasitics at the sign-off's corners, for every stage
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/corner_rc.tcl

# Floorplan
# The outline follows from the macros' sizes and these margins, derived in the floorplan
# document: plain channels between partitions, column gaps, the pin-escape halos of the bank
# array and the heights of channels A, B and C from north to south, the space between SRAM rows that
# stand back to back, and the widths of the two port columns.
export SWE_EDGE_MARGIN = 10.08
export SWE_PLAIN_CHANNEL = 20.0
export SWE_COLUMN_GAP = 80.0
export SWE_PIN_HALO = 42.6 46.2 46.2
export SWE_PIN_ESCAPE = 7.56
export SWE_CHANNEL_HEIGHTS = 129.6 165.6 151.2
export SWE_BACK_GAP = 3.6
export SWE_PORT_COLUMN_WEST = 120.0
export SWE_PORT_COLUMN_EAST = 95.0
# The global router's gcell is 15 Metal2 pitches (7.2 um); the SRAM rows' pin edges are set against it
export SWE_ROUTE_GCELL = 7.2
export DIE_AREA = $(shell tclsh $(SWE_FLOW_DIR)/geometry.tcl die)
export CORE_AREA = $(shell tclsh $(SWE_FLOW_DIR)/geometry.tcl core)
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL = $(SWE_FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(SWE_FLOW_DIR)/post_floorplan.tcl
# SRAM pins tied to one level share a tie cell within this span along the pin edge, up to the
# Liberty fanout limit
export SWE_TIE_SHARE_SPAN = 40.0
export SWE_TIE_SHARE_FANOUT = 8
export MACRO_PLACEMENT_TCL = $(SWE_FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(SWE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(SWE_FLOW_DIR)/pdn_post.tcl

# Scan
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_DATA_PIN = SCD
export SCAN_ENABLE_PIN = SCE
export SCAN_D_PIN = D
export SCAN_Q_PIN = Q
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_SYNC_FIRST = *stage1*
export SCAN_BAND = 60.0
export SCAN_ENABLE_BUFFERS = sg13g2_buf_2 sg13g2_buf_4
export SCAN_ENABLE_FANOUT = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SWE_FLOW_DIR)/first_place.tcl

# Core reset line to the partitions' rst_n pins, west to east, with spans of about 0.7 mm
export SWE_RESET_PORT = core_rst_n
export SWE_RESET_PARTITIONS = u_corr0 u_corr1 u_corr2 u_corr3
export SWE_RESET_LINE_CELL = sg13g2_buf_8
export SWE_RESET_CENTRE_STAGES = 3
export SWE_RESET_REACH = 150.0
export SWE_RESET_DIODE_CELL = sg13g2_antennanp

# Placement
export PLACE_DENSITY = 0.60
# Every port gets a buffer, as sign-off wants. The west ports' buffers land in the west port
# column, since the partitions fill the strip next to that edge.
export DONT_BUFFER_PORTS = 0
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
# Keep timing-driven placement from spreading registers along long paths: it scattered the
# regression's pipeline over the whole array and loaded the column gaps with its wires. Weight the
# nets of a fifth of the endpoints by slack, twice the default, because the divider alone has 60
# endpoints near the worst slack.
export GLOBAL_PLACEMENT_ARGS = -skip_register_spreading -timing_driven_nets_percentage 20
export POST_DETAIL_PLACE_TCL = $(SWE_FLOW_DIR)/place_repair.tcl

# Spare cells after global placement, mix per group, grid and count derived in the floorplan document
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/spare_cells.tcl
export SPARE_CELLS = sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 \
    sg13g2_inv_2 2 sg13g2_buf_2 1 sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 1
export SPARE_SPACING = 250
export SPARE_SHARE = 1.0 2.0
export SPARE_MIN_CELLS = 40
# Release 1.3's groups, kept as they are so that every later base carries the same set
export SPARE_WINDOWS = x5y0 x6y0 x7y0 x8y0 x9y0 x10y0 x11y0 x12y0 x13y0 x14y0 x15y0 x16y0 x5y1 x6y1 x11y1 x16y1 \
    x5y2 x6y2 x7y2 x8y2 x9y2 x10y2 x11y2 x12y2 x13y2 x14y2 x15y2 x16y2 x5y3 x6y3 x7y3 x8y3 \
    x9y3 x10y3 x11y3 x12y3 x13y3 x14y3 x15y3 x16y3 x5y4 x6y4 x7y4 x8y4 x9y4 x10y4 x11y4 x12y4 \
    x13y4 x14y4 x15y4 x16y4
export SPARE_CLOCK = core_clk
export SPARE_TIE_LOW = sg13g2_tielo L_LO
export SPARE_TIE_HIGH = sg13g2_tiehi L_HI
export SPARE_HIGH_PINS = RESET_B
export SPARE_TIE_FANOUT = 8

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree and hold
# Hold into the SRAMs needs 0.1 ns in hand. The port budgets count from the built tree, so
# timing is repaired after the constraints are read again there. core_clk has its own trunk and
# taps (floorplan document, Clock tree), and the tree builder builds the leaves below each tap
# and clock gate; the balance step then delays the early branches to the latest. Leaves keep to
# the Liberty fanout limit of 8, so CTS_ARGS repeats the cluster flags.
export HOLD_SLACK_MARGIN = 0.1
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -max_skew 0.08 -apply_ndr none
export PRE_CTS_TCL = $(SWE_FLOW_DIR)/clock_trunk.tcl
export SWE_CLOCK_TRUNK_CELL = sg13g2_buf_16
export SWE_CLOCK_TAP_CELL = sg13g2_buf_16
export SWE_CLOCK_STACK_COLUMN = 12.0
export SWE_CLOCK_PAD_CELL = sg13g2_buf_2
export SWE_CLOCK_GATE_CELL = sg13g2_slgcp_1
export SWE_CLOCK_GATE_OUTPUT = GCLK
export SWE_PARTITION_MASTER = swe_correlator
export SWE_OTHER_CLOCKS = ctrl_clk
export SWE_PARTITION_LIB_SLOW
export SWE_CLOCK_BALANCE_TOLERANCE = 0.05
export SWE_CLOCK_PARTITION_LEAD = 0.15
export SWE_CLOCK_BALANCE_ROUNDS = 20
export SWE_CLOCK_PAD_DELAY = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SWE_FLOW_DIR)/post_cts.tcl
export POST_CTS_SDC = $(PROJECT_ROOT)/constraints/swe_mapper_func.sdc

# Diodes at the partitions' pins, and global routing's own capacity cuts, apart from the placement's
export PRE_GLOBAL_ROUTE_TCL = $(SWE_FLOW_DIR)/pre_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# Antenna repair
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing
# Fill only, because the decap cells break Metal1 spacing beside their neighbours. The GDS
# takes the SRAMs' and the routed partition's layouts.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
SWE_PARTITION_GDS ?= $(SWE_PARTITION_VIEWS)/swe_correlator.gds
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(SWE_PARTITION_GDS)
