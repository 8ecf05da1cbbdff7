# Attention tile flow

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_FLOW = $(PROJECT_ROOT)/flow/attn_tile
COMMON_FLOW = $(PROJECT_ROOT)/flow/common

include $(COMMON_FLOW)/settings.mk

# Design
export DESIGN_NAME = attn_tile
export DESIGN_NICKNAME = attn_tile
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv)) \
                        $(PROJECT_ROOT)/rtl/common/clock_gate.sv \
                        $(PROJECT_ROOT)/rtl/common/exp2_table.sv \
                        $(PROJECT_ROOT)/rtl/common/sync_bit.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/attn_tile_flow.sdc

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1000
export POST_SYNTH_TCL = $(TILE_FLOW)/synthesized.tcl

# Floorplan
# The outline holds the cell area after the scan swap at 60% of the core (flow/README.rst). The
# abutted outline is 181 rows high, so that with a 60.48 um west end the top meets its aspect ratio
# and its die area goal. Its scan pins stand at the west end of the spine edge, so the top needs
# no edge strips.
OUTLINE ?= strips
ifeq ($(OUTLINE),abutted)
export DIE_AREA = 0 0 171.720 48.870
export CORE_AREA = 1.080 1.080 170.640 47.790
export TILE_SCAN_EDGE = spine
# The query band is 45 um wide, four times the query ring's area share, so that the ring stays in
# its top 36 rows and the score path's logic spreads west beneath it, into the corner that the
# signed-off outline leaves empty (*Tile placement*, Applied to the abutted outline).
export TILE_QUERY_BAND ?= 45.0
# Each scan input gets a port buffer at its pin after the stitch. With the cells spread, some
# chains start far enough from the pins that the tree stage's hold repair leaves their scan inputs
# unbuffered (run tile-a2). In the signed-off outline that repair buffered all twelve (run
# tile-eco-r2), and sign-off's port buffer check holds every build to it.
export TILE_SCAN_PORT_BUFFERS = 1
export TILE_SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
else
export DIE_AREA = 0 0 168.966 49.680
export CORE_AREA = 1.080 1.080 167.886 48.600
export TILE_SCAN_EDGE = outer
endif
export TILE_UTILIZATION_TARGET = 60
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export TILE_PINS_TCL = $(TILE_FLOW)/pins.tcl
export SCAN_SWAP_TCL = $(COMMON_FLOW)/scan_swap.tcl

# Power grid
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# Routing layers
export MAX_ROUTING_LAYER = M6
export TILE_PIN_LAYER = M5
# Scan pins on the spine edge stand 0.192 um apart, four M5 tracks.
export TILE_SCAN_PIN_PITCH = 0.192
export TILE_SUPPLY_PIN_LAYER = M6

# Placement
# Slices are placed once the taps and the grid exist, ahead of global placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/slices.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/placement.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/placed.tcl
export SCAN_STITCH_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SLICE_REPORT_TCL = $(TILE_FLOW)/slice_report.tcl
# The abutted outline's density is near the movable cells' utilization (52.8%), so that the placer
# spreads the score path and the row state over the whole core instead of leaving a corner free.
ifeq ($(OUTLINE),abutted)
export PLACE_DENSITY ?= 0.55
else
export PLACE_DENSITY = 0.66
endif

# Scan
export SCAN_CHAIN_LIMIT = 400

# Clock tree
# Repair waits for the built tree, since the port budgets count from its mean arrival.
export PRE_CTS_TCL = $(TILE_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/clock_tree_repair.tcl
export TILE_TIMING_SDC = $(SDC_FILE)

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/global_route.tcl

# Detailed routing
# Report the slices again once the tile is routed.
export POST_DETAIL_ROUTE_TCL = $(SLICE_REPORT_TCL)
