# ============================================================================
# config.mk   ORFS settings for icov on ASAP7
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = icov
export DESIGN_NICKNAME = icov

ICOV_FLOW = $(ICOV_ROOT)/flow
FAKERAMS  = fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export VERILOG_FILES      = $(ICOV_RTL_FILES)
export SDC_FILE           = $(ICOV_ROOT)/constraints/func.sdc
export ICOV_SDC           = $(ICOV_ROOT)/constraints/func.sdc
export ICOV_SCAN_EN_FREE  = 1

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(foreach ram,$(FAKERAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(FAKERAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export SYNTH_CANONICALIZE_TCL = $(ICOV_FLOW)/synth_canonicalize.tcl

# DONT_USE_CELLS is given on make's command line by the root Makefile,
# because the platform overwrites it here. It adds DFFHQx4, which has no scan twin.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline from scripts/size_floorplan.tcl: the L at 52% utilization
# (H = 207.360 um, W = 1.6 H, notch 0.4 W x 0.45 H, core margin 2.16 um)
export DIE_AREA     = 0 0 331.776 207.360
export CORE_AREA    = 2.160 2.160 329.616 205.200
export ICOV_NOTCH   = 199.152 114.480 331.776 207.360
export ICOV_MARGIN  = 2.16

# Pins are placed by script, and FOOTPRINT_TCL keeps the flow's own pin
# placement from moving them.
export FOOTPRINT_TCL        = $(ICOV_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL   = $(ICOV_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(ICOV_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(ICOV_FLOW)/pins.tcl
export PDN_TCL              = $(ICOV_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(ICOV_FLOW)/channels.tcl

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The floorplan removes ABC's buffer chains rather than repairing timing
# on an unplaced netlist; placement rebuffers each net as a tree.
export REMOVE_ABC_BUFFERS    = 1
export PLACE_DENSITY         = 0.60

# Slew and capacitance are repaired to 10% inside Liberty's limits, since
# every later stage lengthens wires (run R10: 148 pins over 320 ps at SS
# after routing, one flop output 0.3 fF over its limit).
export SLEW_MARGIN = 10
export CAP_MARGIN  = 10

export POST_DETAIL_PLACE_TCL = $(ICOV_FLOW)/supply_connect.tcl

# ----------------------------------------------------------------------------
# Scan chains and clock tree
# ----------------------------------------------------------------------------

# cts_pre.tcl copies each clock gate down to its flop clusters, takes the
# SRAM clock pins off the tree builder's net and sets M5 wire RC for the
# tree; cts_post.tcl hangs the SRAMs on register-tree leaves, stitches the
# 16 chains by clock leaf, reads the SDC again with ::clock_tree_built set,
# and repairs setup and then hold at both corners.
export PRE_CTS_TCL            = $(ICOV_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(ICOV_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 15
export TNS_END_PERCENT        = 10

# port_skew.tcl (from cts_post.tcl) moves each port register of clk that
# arrives more than 15 ps after or 30 ps before the mean of all registers,
# at SS on placement parasitics, onto an ungated clock net within 40 um whose
# sinks arrive near the mean, in up to 7 rounds, each net taking at most 6;
# a gated register gets a copy of its clock gate. Sign-off allows 47.2 ps
# either way; run R13 left 16 of 553 over, up to +69.4 ps, and its placement
# estimate at the tree was within 28 ps of the routed figure for every port
# register (7 ps standard deviation). In run R15's first tree, 3 rounds of
# at most 3 a net within 25 um left the latest at +31.3 ps; 4 more rounds of
# at most 6 within 40 um on that database took the latest below +23 ps.
export ICOV_PORT_SKEW_LATE      = 15
export ICOV_PORT_SKEW_EARLY     = -30
export ICOV_PORT_SKEW_REACH     = 40
export ICOV_PORT_SKEW_ROUNDS    = 7
export ICOV_PORT_SKEW_NET_LIMIT = 6

# The tree is built for clk and reg_clk only, so the net of a gate copy
# stays one leaf net with no tree below the copy. The copies are the macro
# tree's sinks, clustered like register sinks. CTS_ARGS replaces the flow's
# own arguments, CTS_BUF_LIST among them. The copies' clusters are kept to
# 6 within 20 um: at 10 within 50 um a leaf buffer's far copies saw 78 ps of
# clock slew at TT on run R12's global route, against 60 ps allowed.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list BUFx12_ASAP7_75t_L -clk_nets {clk reg_clk} \
                  -macro_clustering_size 6 -macro_clustering_max_diameter 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The flow repairs slew, setup and hold again on the global route's
# parasitics. Run R06 had switched this off after an hour stuck on the ring
# SRAM's write data, but with the tree of run R12 only 2 endpoints missed
# hold there (-5.9 ps at SS), against 2,196 in run R09.
export PRE_GLOBAL_ROUTE_TCL = $(ICOV_FLOW)/grt_pre.tcl

# The router runs until its markers are gone, or for 30 passes.
export DETAILED_ROUTE_END_ITERATION = 30

# flow/detail_route.tcl drives the router's first three passes, which rip
# up every net, in clips of this many global routing cells a side instead
# of the router's 7. The router keeps every clip of a batch, up to 1,024,
# until the batch is written back, so with 7 the block's 4,368 clips a pass
# took the memory to about 47 GB at 8 or 12 threads alike (runs R13 and
# R25), and with 14 (1,092 clips, 273 a batch) the first pass peaked at
# 26.2 GB (run R27) and the whole route at 28.6 GB (run R28). 0 runs the
# router's own command unchanged.
export ROUTE_CLIP_SIZE = 14
export MAX_REPAIR_ANTENNAS_ITER_DRT  = 3
export SKIP_REPORT_METRICS  = 1

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# M8 and M9 carry only the grid and have no resistance in the platform,
# which stops the flow's own drop analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(ICOV_FLOW)/layer_rc.tcl

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------

# eco.tcl repairs setup and hold on the finished block with the flow's own
# extraction and routes the touched nets again. Hold gets a smaller margin
# than at the tree, because its parasitics are extracted.
export ECO_HOLD_MARGIN = 5

# A driver whose pins come within this many percent of their slew limit on
# the flow's extraction takes a faster threshold voltage of the same layout
# (run R15: two pins 18.8 ps over 320 ps at SS behind one RVT driver; the
# next pin stood at 284 ps).
export ECO_SLEW_MARGIN = 5

# Setup misses on the routed block are repaired by threshold voltage only, to
# this margin in ps (run R16: -3.77 ps at SS in the flow's extraction, which
# agreed with sign-off's to 0.02 ps on R15's block).
export ECO_SETUP_MARGIN = 5

# Hold between registers is raised by threshold voltage alone to this margin
# in ps at every corner (flow/eco.tcl, hold by threshold voltage), on cells
# with at least ECO_HOLD_VT_SETUP_FLOOR ps of setup slack at their output.
# The sign-off command's closing guide reports hold inside a block 4 to 6 ps
# worse in flat timing at a top than alone; Release 1.3 (run R29) kept
# +5.6 ps at FF.
export ECO_HOLD_VT_MARGIN = 12
export ECO_HOLD_VT_SETUP_FLOOR = 50

# Paths from input ports under this hold slack in ps at any corner take the
# slower flavour of their cells (flow/eco.tcl, hold of input ports by
# threshold voltage). On run R34's sample inputs the flow's timer read
# hold 5.8 ps better than sign-off at FF and 6.6 ps at SS.
export ECO_INPUT_HOLD_MARGIN = 12

# The repair is left off. In run R13 it added 2 hold buffers and resized 2
# cells, and the router then stopped with DRT-1231 on
# u_synth.operand_y_q[24]/SE, a pin that no edit touched, in each of three
# tries, the last with the new cells kept two sites away. The stage still
# fills the block and renames the nets named like an instance.
export ECO_REPAIR = 0
