# swe_correlator partition flow settings

export DESIGN_NAME = swe_correlator
export DESIGN_NICKNAME = swe_correlator
export PLATFORM = ihp-sg13g2

# Inputs: the synthesized netlist, and the functional constraints, which the flow repairs against
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/swe_correlator/synth/swe_correlator.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/swe_correlator_func.sdc
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
PARTITION_FLOW = $(PROJECT_ROOT)/flow/swe_correlator

# Corners
export CORNERS = slow fast
# Wire parasitics at the sign-off's corners, for every stage
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/corner_rc.tcl

# Floorplan: outline and grid derived in the partition floorplan document
CORE_WIDTH ?= 694.08
CORE_HEIGHT ?= 1050.84
MARGIN_X = 4.80
MARGIN_Y = 3.78
export DIE_AREA := 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + 2 * $(MARGIN_Y)" | bc)
export CORE_AREA := $(MARGIN_X) $(MARGIN_Y) $(shell echo "$(CORE_WIDTH) + $(MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + $(MARGIN_Y)" | bc)
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL = $(PARTITION_FLOW)/fastroute.tcl
export PDN_TCL = $(PARTITION_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(PARTITION_FLOW)/floorplan.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# Pins
export PIN_ORDER_FILE = $(PARTITION_FLOW)/pin_order.txt
export PIN_EDGE = east
export PIN_LAYER = Metal3
export PIN_PITCH = 4.20
export PIN_CENTRE = clk

# Scan
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_DATA_PIN = SCD
export SCAN_ENABLE_PIN = SCE
export SCAN_D_PIN = D
export SCAN_Q_PIN = Q
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = 2
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_SYNC_FIRST = *sync*.stage1*
export SCAN_BAND = 15.12
# The enable only switches for scan shift, at 40 ns, so the smallest buffers drive the leaves
export SCAN_ENABLE_BUFFERS = sg13g2_buf_1 sg13g2_buf_2
export SCAN_ENABLE_FANOUT = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PARTITION_FLOW)/first_place.tcl

# Placement
export PLACE_DENSITY = 0.68
export DONT_BUFFER_PORTS = 0
export CASE_PORT_BUFFERS = test_mode
export CASE_PORT_BUFFER_CELL = sg13g2_buf_4

# Spare cells after global placement, mix per group, grid and count derived in the partition floorplan document
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/spare_cells.tcl
export SPARE_CELLS = sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 \
    sg13g2_inv_2 2 sg13g2_buf_2 1 sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 1
export SPARE_SPACING = 200
export SPARE_SHARE = 1.0 2.0
export SPARE_MIN_CELLS = 40
# Release 1.3's groups, one in each window of the grid, kept as they are so that every later
# base carries the same set
export SPARE_WINDOWS = x0y0 x1y0 x2y0 x3y0 x0y1 x1y1 x2y1 x3y1 x0y2 x1y2 x2y2 x3y2 \
    x0y3 x1y3 x2y3 x3y3 x0y4 x1y4 x2y4 x3y4 x0y5 x1y5 x2y5 x3y5
export SPARE_CLOCK = clk
export SPARE_TIE_LOW = sg13g2_tielo L_LO
export SPARE_TIE_HIGH = sg13g2_tiehi L_HI
export SPARE_HIGH_PINS = RESET_B
export SPARE_TIE_FANOUT = 8
export SPARE_JOIN_SUPPLIES = 1

# Clock tree
# Sinks per leaf stay at the Liberty fanout limit of 8. A leaf may span 150 um, because the
# registers behind each clock gate lie far apart, and leaves of 60 um held about 4 sinks each.
# CTS_ARGS replaces the cluster variables, so their flags are repeated in it. The tree builder
# is given inverters as well as buffers: left to pick its own cells, it built a tree of buffers
# alone after the port budgets changed, and the insertion delay rose from 1.12 to 1.56 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 150
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
    -sink_clustering_max_diameter 150 -max_skew 0.15 \
    -buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export POST_CTS_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.08
# The estimates match the routed extraction to within 0.03 ns, so repair keeps only 0.1 ns of
# setup slack. A larger margin buys slack that no budget asks for with buffers and larger cells.
export SETUP_SLACK_MARGIN = 0.1

# Routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing
# Fill only, because the decap cells break Metal1 spacing beside their neighbours
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
