# Top (helm_cfg) layout settings

export DESIGN_NAME     = helm_cfg
export DESIGN_NICKNAME = helm_cfg
export PLATFORM        = asap7

LEVEL_DIR   := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
COMMON_DIR  := $(abspath $(LEVEL_DIR)/../common)

# The routed slice's hand-off views, whose input checks include the wire
# behind each pin, so that the top repairs against what sign-off reads; and
# the slice's GDS
SLICE_VIEWS ?= $(abspath $(WORK_HOME)/../../views/helm_slice_a0)
SLICE_GDS   ?= $(abspath $(WORK_HOME)/../helm_slice/final.gds)

# Libraries
export ASAP7_USE_VT    = RVT LVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(SLICE_VIEWS)/helm_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/helm_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/helm_slice_fast.lib

# Repairs must not bring back a flop without a scan twin
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
export PRE_FLOORPLAN_TCL   = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL        = $(LEVEL_DIR)/pdn_post.tcl

# Signals on M1 to M7; M8 and M9 carry the grid
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# Placement
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/global_place_skip_io_post.tcl
export POST_GLOBAL_PLACE_TCL         = $(LEVEL_DIR)/global_place_post.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(LEVEL_DIR)/place_repair_post.tcl
export TNS_END_PERCENT               = 100
# Spare clusters within 14 um of every register as globally placed, about 1.5%
# of the cells; the top's registers crowd its east end
export SPARE_RADIUS                  = 14

# Clock tree in LVT BUFx12f, balanced at the slow corner against the slices'
# insertion delay, which their views state. Leaves drive at most 20 registers
# within 25 um: with the default 64, leaves in the crowded east strip drove
# 43 registers over 100 um of wire. cts_post.tcl evens out the gated
# subtrees, joins the SRAMs to the register tree, puts the trunk on M6 and M7
# and repairs once the port budgets follow the tree.
export PRE_CTS_TCL            = $(LEVEL_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(LEVEL_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -max_skew 40 \
                                -sink_clustering_size 20 -sink_clustering_max_diameter 25
export HOLD_SLACK_MARGIN      = 5
# Setup is repaired to 85 ps, about release 1.1's margin at A0, which leaves
# B0 its own without a round. With hold padded only where it misses, the
# repair's own aim left the top at +45.6 ps on a path through vliw_cmd_valid,
# and the routed hold cells then took one ldst_in hop to +57.3 ps, so setup is
# repaired on the routed wires too.
export SETUP_SLACK_MARGIN     = 85

# Routing
export PRE_GLOBAL_ROUTE_TCL  = $(LEVEL_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route_post.tcl
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/detail_route_post.tcl
# Hold is padded to 10 ps on the routed wires, as in the slice. The ends at the
# slices' pins are timed here through the slice's view, and flat timing read
# the ldst_in ends inside two slices 6.6 ps worse than that view once the top
# padded them to 5 ps and no further (-1.6 ps at u_slice3/ldst_stage[46]).
export ROUTED_HOLD_MARGIN    = 10
export ROUTED_SETUP_MARGIN   = 85
# Hold cells that the earlier repairs put on ends that meet the routed margin
# by 3 ps more without them are taken back on the routed wires, ahead of the
# routed repair. In run P16 69 of the top's 1,376 hold cells had that much to
# spare, six of them on cfg_word and ldst_out ends.
export ROUTED_HOLD_RECOVER_GUARD = 3

# Finish. The slices' GDS is merged in; the fakeram views have no layout, so
# their cells stay empty.
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report_pre.tcl
export ADDITIONAL_GDS       = $(SLICE_GDS)
export GDS_ALLOW_EMPTY      = fakeram.*
