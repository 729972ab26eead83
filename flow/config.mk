# DESIGN
export DESIGN_NAME = mvem
export DESIGN_NICKNAME = mvem
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/mvem_func.sdc

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# CORNERS
# The kit ships the SRAMs' fast view at -55 C only, so it stands beside the cells' -40 C view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
# The kit's extraction rules and the platform's wire RC are nominal. Sign-off times the slow corner with their
# wire capacitance times 1.12 and the fast corner with 0.88, and the flow's estimates and SPEF are scaled alike.
export WIRE_CAP_SCALE = slow 1.12 fast 0.88 typ 1.0

# VIEWS
# The hand-off adds a typical timing view to the two corners that the flow signs off.
export VIEW_CORNERS = $(CORNERS) typ
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# SYNTHESIS
# Map against the slow corner, where the 7.5 ns period is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# Every carry chain, the final add of each Booth product among them, becomes a Kogge-Stone tree. This is
# ORFS's default when the variable is unset, and it is named here so that it stays.
export SYNTH_OPERATIONS_ARGS = -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# The area script maps with ABC's delay-driven mapper, and it placed with less negative slack than the speed
# script or a run without Yosys's own ABC pass (runs synth-area, synth-speed and synth-noabc).
export ABC_AREA = 1
# Booth recoding halves the partial-product rows of every multiplier, which shortens the path
# through a multiply and also gives fewer cells than the plain array.
export SYNTH_ARGS = -booth
# Yosys gives this target only to its own scripts, so it does not steer ORFS's mapping.
export ABC_CLOCK_PERIOD_IN_PS = 7500
export SYNTH_REPEATABLE_BUILD = 1

# FLOORPLAN
export REMOVE_ABC_BUFFERS = 1
export PORT_BUFFER = sg13g2_buf_4
# The outline was fixed at RTL freeze. Run fourth-pass's final database needs 2336.60 x 2340.97 um for 52% over the
# L (check_utilisation), which is snapped here to whole sites and rows in each half (0.96 x 7.56 um), the height
# down and the width up, so that the area of 5,469,697 um2 stays within the specification's 5,470,000 um2.
export DIE_WIDTH = 2341.44
export DIE_HEIGHT = 2336.04
export L_UTILIZATION = 52
export MACRO_CHANNEL = 40
export UNIT_CHANNEL = 100
# The map rows' channel carries about 760 wires past each inner end of a row in run eighth-probe, and the channel
# between the state banks about 500 past its east end. Both overflowed global routing at their former heights of
# 200 and 88 um. The state channel also takes cells at a lower density (percent), so that the integrators' logic
# goes below S0 instead of filling the channel.
export INTERP_CHANNEL = 250
export STATE_CHANNEL = 130
export STATE_CHANNEL_DENSITY = 30
export MACRO_HALO = 10
export MIN_ROW_WIDTH = 35
export FEEDER_BAND = 36
export CELL_GRID_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42
export TOP_TRACK_PITCH = 3.28
export TOP_TRACK_OFFSET = 1.64
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1

# PINS
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal2
export PIN_PITCH = 2.0
export PIN_CORNER_OFFSET = 20

# SCAN
export SCAN_CHAINS_CORE = 7
export SCAN_CHAINS_RING = 1

# GRID
export RAIL_WIDTH = 0.44
export FEEDER_WIDTH = 14.0
export FEEDER_SPACING = 4.0
export TAP_LENGTH = 20.0
export STRAP_TOP_WIDTH = 4.0
export STRAP_TOP_PITCH = 75.6
export STRAP_TOP_OFFSET = 60.0
# Each Metal5 strap lies midway between a rail of each net, 0.48 um clear of the other net's stack pads, and the
# pairs repeat every four rows because the rails carry almost as much current across as Metal5 did at 37.8 um.
export STRAP_M5_WIDTH = 2.2
export STRAP_M5_PITCH = 15.12
export STRAP_M5_OFFSET = 39.69
# The SRAM at the top of the west edge lies under the feeders and draws its current through the straps that cross
# the tap there.
export STRAP_SRAM_WIDTH = 4.0
export STRAP_SRAM_PITCH = 15.0
export STRAP_SRAM_SPACING = 3.0
export STRAP_SRAM_OFFSET = 3.0
# Width and reach (um) of the SRAM straps either side of a tap that lies over their SRAM.
export STRAP_SRAM_FEED_WIDTH = 6.0
export STRAP_SRAM_FEED_REACH = 10.0
# Straps within this reach (um) of the end of a channel between macros, at most this tall, keep no rail stacks.
export CHANNEL_END_REACH = 30
export CHANNEL_HEIGHT = 250

# PLACEMENT
export PLACE_DENSITY = 0.60
export CELL_PAD = 1
export OR_SEED = 42
# Units that start global placement in their boxes beside their macros (interp mapidx solve north result). The seeded
# start changed setup after repair by +0.8 ns and -0.9 ns from two grid databases, and the units left their boxes.
export UNIT_REGIONS =
# Macros whose read registers are fixed at their data pins during global placement.
export PIN_REGISTER_MACROS = u_state0 u_state1

# REPAIR
export TIE_SEPARATION = 10
export SETUP_SLACK_MARGIN = 0.0
export REPAIR_TNS = 100
export MAX_UTILIZATION = 70
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# CTS
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# The tree's inner levels are buf_16, spaced up to 500 um. With buf_8 every 300 um, a sink of the integrator's gated
# tree sat behind 12 buffers and its clock gate, 3.24 ns from the port at the slow corner. It now sits behind 9.
export CTS_BUF_DISTANCE = 500
export CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_TREE_BUFFER = sg13g2_buf_16
export CTS_LEAF_REACH = 200
export CTS_SINK_REACH = 120
export CTS_SINK_BUFFER = sg13g2_buf_8
export CLOCK_TRUNK_WIDTH = Metal4:TopMetal1 *2
export CLOCK_TRUNK_SPACING = Metal4:TopMetal1 *2
export CLOCK_TREE_LAYERS = Metal4-TopMetal1
export CLOCK_WIRE_LAYER = Metal5
export HOLD_SLACK_MARGIN = 0.05
export INSERTION_DELAY_LIMIT = 3.0
# Bound on the register paths into the clock gates' enables while func is repaired: the 7.5 ns period less the
# 1.9 ns by which a reset copy's tree outlasts a clock-to-output.
export GATE_ENABLE_MAX_DELAY = 5.6

# GLOBAL ROUTE
export ROUTING_ADJUSTMENTS = Metal1 0.8 Metal2 0.3 Metal3 0.3 Metal4 0 Metal5 0 TopMetal1 0
# The denser Metal5 straps narrow the macro channels. On run sixth-pass's placement 15 iterations left 39 wires one
# track over in the channels and 50 cleared them.
export CONGESTION_ITERATIONS = 50
export ROUTED_SLEW_MARGIN = 60
export MACRO_OBSTRUCTION_LAYERS = Metal4
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_ITERATIONS = 5
# The detailed route of run third-pass still found 132 antenna nets after repair at a margin of 10%, and each
# round of repair after detailed routing runs the router again, so global routing repairs with a wider margin.
export ANTENNA_MARGIN = 30

# DETAILED ROUTE
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# In run third-pass the markers fell to 19 by iteration 21 and no later iteration removed one, at 3 to 4 minutes
# an iteration, so the router stops at 24 and leaves what remains to the sign-off report.
export DETAILED_ROUTE_END_ITERATION = 24
# Room left below each antenna limit as check_antennas reads it (percent), for the pins' own Metal1 that the GDS adds.
export ANTENNA_GDS_MARGIN = 20

# ECO
# The routed block still misses setup on the interpolator lanes, recovery behind the core reset and hold in both
# modes, so the ECO repairs them on extracted parasitics and routes only the nets that the repair changed.
export ECO_REPAIR = 1
export ECO_SLEW_MARGIN = 10
export ECO_SETUP_MARGIN = 0.15
export ECO_LOAD_BUFFER = sg13g2_buf_4
export ECO_LOAD_MARGIN = 0.05
export ECO_WIRE_REACH = 100
# An sg13g2_buf_4 beside a gate costs about 0.15 ns and takes about 3.7 ns/pF off a weak gate's load at the slow corner,
# so a gate on a short path is buffered from 0.06 pF.
export ECO_WIRE_LOAD = 0.06

# CLOSURE
# The liberty's default fanout limit, which sign-off holds every output to.
export CLOSE_FANOUT_LIMIT = 8
# Flops whose tie cells lie within one square of this side (um) share one tie.
export CLOSE_TIE_REACH = 20
export CLOSE_SKEW_MARGIN = 0.05
export CLOSE_SKEW_CELLS = sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export CLOSE_SKEW_ROUNDS = 4
# Room (ns) that a delay cell leaves below the insertion limit on the stage's own timing, where the cell's nets are
# estimated on placement and both corners are loaded. On the rebuild of run seventeenth-pass (run eighteenth-pass)
# the stage read 2.857 ns behind clkbuf_leaf_74_integ_clk, where the own clock tree check on the final extraction
# read 3.014 ns.
export CLOSE_SKEW_INSERTION_MARGIN = 0.25
export CLOSE_SIZE_MARGIN = 0.1
export CLOSE_SIZE_ROUNDS = 3
export CLOSE_SIZE_PATHS = 150
export CLOSE_FLOP_LOAD = 0.1
export CLOSE_FLOP_BUFFER = sg13g2_buf_8
