# Derwent-DTF, flat, ASAP7

export PLATFORM = asap7
export DESIGN_NAME = dtf
export DESIGN_NICKNAME = dtf

DTF_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
DTF_FLOW := $(DTF_ROOT)/flow
export DTF_ROOT

# Sources
DESIGN_JSON ?= $(DTF_ROOT)/design.json
DTF_SOURCES := $(abspath $(dir $(DESIGN_JSON)))
DTF_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
DTF_INCLUDES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
export VERILOG_FILES = $(addprefix $(DTF_SOURCES)/,$(DTF_FILES))
export VERILOG_INCLUDE_DIRS = $(addprefix $(DTF_SOURCES)/,$(DTF_INCLUDES))
export SYNTH_HDL_FRONTEND = slang

# The flow SDC leaves scan_en free and is re-read after the clock tree
export SDC_FILE = $(DTF_ROOT)/constraints/dtf_flow.sdc

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT comes first, so flops, tie cells and clock buffers are LVT. SLVT is
# there for repair and is held to 28% of the instances at the end.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
# Unpacked arrays keep array[word][bit] as their flop names (see the hook)
export SYNTH_CANONICALIZE_TCL = $(DTF_FLOW)/synth_arrays.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Constants cross the kept module boundaries, or the tied-off logic stays in
export SYNTH_OPT_HIER = 1
# ABC maps against the logic left in a cycle after clock-to-output, setup,
# uncertainty and derates, not against the whole period.
export ABC_CLOCK_PERIOD_IN_PS = 800

# Floorplan
# Core 1.4:1 at 53% of the placed area, as derived in README.md. The height
# is a multiple of 2.16 um (eight rows), which puts the SRAMs' M4 pins on
# track when their tops are flush with the core.
export DIE_AREA = 0 0 365.04 261.36
export CORE_AREA = 1.08 1.08 363.96 260.28
export POST_FLOORPLAN_TCL = $(DTF_FLOW)/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(DTF_FLOW)/macro_place.tcl
export DTF_MACRO_CHANNEL = 8
export DTF_MACRO_HALO = 2
# Rows are cut in the channels entirely (half a channel from each side) and
# for the halo under the row
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(DTF_FLOW)/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DTF_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(DTF_FLOW)/pin_place.tcl
export DTF_SCAN_CHAINS = 80
export DTF_SCAN_CHAIN_LIMIT = 500
export PLACE_DENSITY = 0.60
# Repair works on the worst fifth of the failing endpoints at each stage
export TNS_END_PERCENT = 20
export PRE_RESIZE_TCL = $(DTF_FLOW)/resize_pre.tcl
# Tie cells are split to this many loads before the first legalization
export DTF_TIE_LOADS = 4
# Slew repair on placement aims this far (%) under the SDC's limits, since
# global-route parasitics read the scan_en leaves about 10% slower
export DTF_PLACE_SLEW_MARGIN = 20
export DTF_FLOW_DIR = $(DTF_FLOW)
export POST_DETAIL_PLACE_TCL = $(DTF_FLOW)/detail_place_post.tcl

# Stage reports
# report_metrics after the tree never ends here (an input gates a clock ahead
# of its reference pin), and our own measurements read the databases
export SKIP_REPORT_METRICS = 1

# Clock tree
# The SRAMs are taken off the clock before the tree and hung on its leaves
# after it; the SDC is then read again (its path under a name of our own,
# since the flow unsets SDC_FILE by then) and setup and hold are repaired at
# both corners in the post-tree hook instead of the stock repair.
export PRE_CTS_TCL = $(DTF_FLOW)/cts_pre.tcl
# Sites of padding a side for the store's drain port cells in every
# legalization from the tree stage on (flow/port_padding.tcl)
export DTF_PORT_PAD = 1
# Sites of padding a side for every cell of the seed write queue, in the same
# legalizations (flow/port_padding.tcl)
export DTF_QUEUE_PAD = 1
export POST_CTS_TCL = $(DTF_FLOW)/cts_post.tcl
export DTF_FLOW_SDC = $(DTF_ROOT)/constraints/dtf_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# Clock nets whose worst load slew is over this (ps, placement estimate) are
# split by location after the tree, well below the 50 ps limit, since routed
# trunk nets came out up to twice their estimate (route-7). So are leaf nets
# whose pins spread over more than DTF_CLOCK_LEAF_SPAN (um, half perimeter).
export DTF_CLOCK_SLEW_TARGET = 35
export DTF_CLOCK_LEAF_SPAN = 45
# Leaves that arrive more than this (ps) before the mean of the clk registers
# get a delay buffer, and so do leaves of port registers at the second figure
export DTF_CLOCK_LEAF_EARLY = 25
export DTF_CLOCK_PORT_EARLY = 12
# Clock gates with more loads than this are cloned by location
export DTF_GATE_LOADS = 48
# Each SRAM's clock is first set this far (ps) ahead of the mean arrival of
# the registers that capture its read data, then moved by half the difference
# of its read and input slacks. Its buffer hangs on a tree net within reach
# (um) of the clock pin, whose arrival is taken as that net's plus the delay
# of the SRAM's own BUFx16f (ps, estimate).
export DTF_SRAM_CLOCK_EARLY = 30
# p8e's tree with a reach of 80 um: the seed buffer's SRAM hung 77 um from its
# net's driver, and that BUFx16f's input reached 60.4 ps of clock slew
export DTF_SRAM_CLOCK_REACH = 50
export DTF_SRAM_BUFFER_DELAY = 25
# Small leaf clusters keep the leaf nets short for the 50 ps clock slew.
# CTS_ARGS replaces the stock flags, so they are repeated here. Left to
# itself the tree builder took BUFx24 for every tree buffer (4,299 of them,
# 1,880 um2 on p8j), seven for each 28-sink clone of a write queue entry
# clock. On p8j's placement a tree of BUFx8 and BUFx12f alone came to 1,276
# um2 of tree cells against 2,097, about 45 ps less insertion and no clock
# pin over 50 ps on the placement estimate, and the densest bin went from
# 0.91 to 0.83 after the tree (probe cts-11).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 16 \
                  -sink_clustering_max_diameter 30 \
                  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 5
# Chain links short of hold get this delay cell, one for each step (ps) of
# the miss at the fast corner. HB3xp67 gives 27 ps at FF for 0.087 um2,
# BUFx2 14 ps for 0.073 um2 (the kit's Liberty, RVT, smallest load): with
# BUFx2 at 8 ps a step, p8d's tree took 15,505 of them for 8,355 SI pins.
# The platform's don't-use list bars the xp67 cells from the repair, not
# from these scripts.
export DTF_HOLD_BUFFER = HB3xp67_ASAP7_75t_R
export DTF_HOLD_STEP = 20
# The same cell's delay at the slow corner (ps), by which the cells on a
# link are bounded by its setup slack less the reserve (ps), SI pins being
# timed at one cycle (flow/scan_hold.tcl). In a string of them from a
# scan_in port, sign-off's func SDC at SS read 86 to 94 ps a cell on p11's
# tree (cts-15). The port hold buffers after global routing are bounded the
# same way (flow/route_post.tcl).
export DTF_HOLD_BUFFER_SLOW = 90
export DTF_HOLD_SETUP_RESERVE = 20
# Scan chains are re-stitched after the tree by a walk that looks this many
# flops ahead in the stitched order and weighs each ps of clock rise over
# DTF_RESTITCH_RISE at DTF_RESTITCH_WEIGHT um of link (flow/scan_restitch.tcl)
export DTF_RESTITCH_LOOKAHEAD = 32
export DTF_RESTITCH_RISE = 5
export DTF_RESTITCH_WEIGHT = 1

# Routing
# The last-gasp phase of setup repair took most of the repair time after the
# tree without moving WNS
export SKIP_LAST_GASP = 1
export PRE_GLOBAL_ROUTE_TCL = $(DTF_FLOW)/route_pre.tcl
# The detailed router writes its database after each pass, for
# make route-detail-resume (flow/detail_route_pre.tcl)
export PRE_DETAIL_ROUTE_TCL = $(DTF_FLOW)/detail_route_pre.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets above the leaf buffers go on M6 and M7
export MIN_CLK_ROUTING_LAYER = M6
# Derate of M6 and M7 in global routing (flow/route_pre.tcl); empty keeps the
# platform's 0.25. On p8g's tree both 0.25 and 0.10 routed with no overflow
# (none had ended at 30 congestion iterations at 0 on p8e's), and before the
# route stage's repair 0.10 read -84.2 ps setup, -51.5 ps hold and 2,145 slew
# misses against -187.9 ps, -119.0 ps and 3,138 at 0.25 (grt-2)
export DTF_GRT_TRUNK_ADJUSTMENT = 0.10

# Final report: M8 and M9 carry the supply mesh but have no resistance in the
# platform's RC table, which stops the drop analysis (PSM-0021)
export PRE_FINAL_REPORT_TCL = $(DTF_FLOW)/final_report_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(DTF_FLOW)/route_post.tcl
# The stock repair after global routing is replaced by the bounded one in
# route_post.tcl (its slew repair ran over 40 minutes in route-6)
export SKIP_INCREMENTAL_REPAIR = 1
# The stock antenna step after global routing builds the detailed router's
# design, whose instance-move callback then crashed in route_post.tcl's
# legalization (signal 11, p10) and at the session's exit (grt-6). The step
# found no violation on either route, and the detailed route repairs antennas
# on its own.
export SKIP_ANTENNA_REPAIR = 1
# Setup repair on global-route parasitics: this share (%) of the violating
# endpoints, and passes on the worst until this many iterations, each
# later endpoint one pass more (about 25 s an iteration at this size)
export DTF_GRT_SETUP_TNS = 5
export DTF_GRT_SETUP_ITERATIONS = 40
export DTF_GRT_HOLD_ITERATIONS = 1000
# The slew repair leaves alone the nets of the worst paths: those under this
# setup slack (ps), at most this many a path group
export DTF_GRT_SLEW_PROTECT = 10
export DTF_GRT_SLEW_PROTECT_PATHS = 3000
# Slew and capacitance repair on global-route parasitics aims this far (%)
# under the SDC's limits. Ports into clk_csr registers get hold buffers
# (DTF_HOLD_BUFFER, about 50 ps each at SS) up to this slack at the slow
# corner (ps), in at most this many rounds.
export DTF_GRT_SLEW_MARGIN = 10
export DTF_GRT_PORT_HOLD_MARGIN = 20
export DTF_GRT_PORT_HOLD_ROUNDS = 8

# Post-route ECO on or off. Its routing on p8o's routed database stood at
# 3.75 million violations 40 % into the first pass, at 47 GB (eco-route-3),
# because the database had been written after an extraction. The fix has
# not run yet, so the routed database goes on to the final stage unchanged,
# as the stock flow's density-fill copy would (0 = off).
export DTF_ECO_STAGE = 0

# Post-route ECO (flow/eco.tcl, stage eco): slew with this margin (%) under
# the SDC's limits, tie cells with more loads than this split, bounded setup
# and hold repair, hold rounds for ports into clk_csr registers, and figures
# from a second extraction at the end. Its thread count is pinned here.
export DTF_ECO_THREADS = 6
export DTF_ECO_SLEW_MARGIN = 10
export DTF_ECO_TIE_LOADS = 4
export DTF_ECO_SETUP_TNS = 5
export DTF_ECO_SETUP_ITERATIONS = 60
export DTF_ECO_SLEW_PROTECT = 10
export DTF_ECO_SLEW_PROTECT_PATHS = 3000
# Clock nets with a load over this slew (ps) at SS get their driver one size
# up a round, for at most this many rounds (the limit is 50 ps); 0 turns the
# clock step off. Its check lowers the design's slew limit for a moment and
# sets it back to the SDC's design-wide value, given here.
export DTF_ECO_CLOCK_SLEW = 46
export DTF_ECO_CLOCK_ROUNDS = 3
export DTF_ECO_SLEW_LIMIT = 70
export DTF_ECO_HOLD_ITERATIONS = 1000
export DTF_ECO_PORT_HOLD_ROUNDS = 6
export DTF_ECO_REPORT_AFTER = 1
# Legalization rounds after a failed one, each setting free the locked cells
# within this radius (um) times the round of each cell without a site
export DTF_ECO_LEGALIZE_ROUNDS = 3
export DTF_ECO_UNLOCK_RADIUS = 5
