# Layout settings for gtu, by stage of the flow

FLOW_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = gtu
export DESIGN_NICKNAME = gtu
export PLATFORM        = asap7

# Design
export VERILOG_FILES ?= $(wildcard $(FLOW_SCRIPTS)../rtl/*.sv)
export SDC_FILE      ?= $(FLOW_SCRIPTS)../constraints/gtu_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile_128x64

# Libraries: LVT first (flops, taps, clock buffers), SLVT for repair, and RVT
# for power recovery, which moves cells with setup slack to spare onto it
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The stock sizing runs first; POST_FLOORPLAN_TCL then swaps in the scan
# flops and sets the locked outline, 267.84 x 133.92 um, which 53% of
# release 1.0's scan netlist gave. Later netlists keep it, and the floorplan
# reports the utilization that they reach in it.
export CORE_UTILIZATION   = 53
export CORE_ASPECT_RATIO  = 0.5
export CORE_MARGIN        = 1.08
export DIE_HEIGHT         = 133.92
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)floorplan.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Power grid
export PDN_TCL      = $(FLOW_SCRIPTS)pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)pdn_check.tcl

# Scan chains, stitched after the first global placement
# Chains 0-17 are on core_clk and 18-19 on fabric_clk, as the SDCs number the
# scan ports. These three are the project's own, read by scan_stitch.tcl.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)scan_stitch.tcl
export SCAN_CHAIN_COUNT              = 20
export SCAN_CHAIN_MAX_LENGTH        ?= 1000
export SCAN_CHAINS_BY_CLOCK         ?= core_clk 18 fabric_clk 2
# Re-ordering after the tree: 1 ps of clock that a scan input sees later than
# its feeding flop weighs as much as this many um of scan wire
export SCAN_ORDER_SKEW_COST          = 5

# Placement
export PRE_IO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)pins.tcl
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export PLACE_DENSITY         = 0.55
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)place_report.tcl

# Spare cells for metal-only ECOs: one group per SRAM channel and row,
# repeated at the channel pitch across the core, placed after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)spare_cells.tcl
export SPARE_GROUP = INVx2 8 INVx4 4 BUFx2 4 BUFx4 4 NAND2x1 8 NAND2x2 4 NOR2x1 8 \
                     AND2x2 4 OR2x2 4 AOI22x1 4 OAI22x1 2 SDFHx1 1
export SPARE_REACH = 40

# Clock tree
# A tree of BUFx12f and larger, skew bounded so that the SRAM pins' early
# offset still fits the 80 ps limit. The tree step repairs nothing itself:
# POST_CTS_TCL reads TIMING_SDC again, hangs the SRAM clock gates on the tree
# and repairs.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -buf_list "BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L" \
                                -root_buf BUFx24_ASAP7_75t_L -max_skew 40 -max_slew 70 -apply_ndr none
export TIMING_SDC             = $(FLOW_SCRIPTS)../constraints/gtu_flow.sdc
# The SRAM pins are planned 30 ps before the register mean.
export SRAM_CLOCK_OFFSET      = 30
# The tap hangs on a tree net with a pin this near the banks' centre. With
# the gated registers of synthesis the root net's nearest pin lay beyond
# 80 um, and a later net left the SRAM pins 17 ps after the register mean.
export SRAM_CLOCK_RADIUS      = 130
export SRAM_CLOCK_GATE        = ICGx5_ASAP7_75t_L
export SRAM_CLOCK_TAP         = BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_COLUMN      = BUFx8_ASAP7_75t_L

# Timing repair, at the slow and fast corners
# On release 1.1's layout the flow's extracted hold slack was 3.6 ps above
# sign-off's, so hold is repaired to 8 ps past zero: that difference and a
# guard of 4.4 ps for the chip's flat timing.
export HOLD_SLACK_MARGIN  = 8
export SETUP_SLACK_MARGIN = 0

# Power recovery after the tree's repair gives setup slack beyond this margin
# to RVT and smaller cells. Placement estimates read setup about 20 ps worse
# than sign-off on release 1.1, and the repair on global routes takes back
# what the routes need.
export RECOVER_SETUP_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)route_global_report.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)../tools/route_repair.tcl
# Hold margin of the repair on the extracted layout. Sign-off read the
# scan input ports' paths 9.4 ps worse than this extraction, where the
# worst internal path differed by 3.6 ps.
export ROUTED_HOLD_MARGIN    = 12
# Leakage recovery on the routed layout: a logic cell takes the next higher
# threshold voltage (SLVT to LVT, LVT to RVT) where its setup slack, and that
# of the cells it drives, stays at this margin or more. At 30 ps sign-off read
# +26.3 ps on an SRAM write path of release 1.2, whose view is an estimate;
# the leakage saved hardly depends on the margin.
export VT_RECOVER_MARGIN     = 40
# at most this many clock sinks across an SRAM move to a leaf on their side
export CLOCK_LEAF_MOVE       = 16
# and a leaf takes them only while it keeps at most this many sinks
export CLOCK_LEAF_SINKS      = 64
export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)final_report.tcl
