# Slice (helm_slice) layout settings

export DESIGN_NAME     = helm_slice
export DESIGN_NICKNAME = helm_slice
export PLATFORM        = asap7

LEVEL_DIR   := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
COMMON_DIR  := $(abspath $(LEVEL_DIR)/../common)

# Libraries
export ASAP7_USE_VT    = RVT LVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Repairs must not bring back a flop without a scan twin
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
export PRE_FLOORPLAN_TCL   = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
# Rows stop 2.16 um short of an SRAM's sides, which leaves its pin wall, a pin
# on every M4 track, room for the access wires and their vias
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL        = $(LEVEL_DIR)/pdn_post.tcl

# Routing stays on M1 to M5, so the top can cross on M6 and M7
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# Placement
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(LEVEL_DIR)/global_place_post.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_DIR)/place_repair_post.tcl
export TNS_END_PERCENT               = 100
# Spare clusters within 22 um of every register as globally placed, about 1.7%
# of the cells; see the plan for the count and the margin to 30 um
export SPARE_RADIUS                  = 22

# Clock tree from the east-edge clk pin in LVT BUFx12f, its skew held inside
# the port window of 5% of the period. Repair waits for the port budgets to
# follow the tree, in cts_post.tcl.
export PRE_CTS_TCL            = $(COMMON_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(COMMON_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -max_skew 40
export HOLD_SLACK_MARGIN      = 5

# Routing
export PRE_GLOBAL_ROUTE_TCL  = $(LEVEL_DIR)/global_route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/detail_route_post.tcl
# Hold is padded to 10 ps at the fast corner on the extracted wires, since
# flat timing of the top reads hold inside the slice 4 to 6 ps worse than the
# slice alone. The 5 ps on estimated wires after the tree stays, because 10 ps
# there left fill bus ends with 30 ps of hold and short of setup. Setup is
# then repaired to 8 ps, as the routed hold buffers left it at 4 ps.
export ROUTED_HOLD_MARGIN    = 10
export ROUTED_SETUP_MARGIN   = 8

# Finish. The fakeram views have no layout, so the GDS leaves them as empty cells.
export GDS_ALLOW_EMPTY = fakeram.*
