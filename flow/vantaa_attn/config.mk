# Vantaa-ATTN top level flow

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW = $(PROJECT_ROOT)/flow/vantaa_attn
COMMON_FLOW = $(PROJECT_ROOT)/flow/common

include $(COMMON_FLOW)/settings.mk

# Design
export DESIGN_NAME = vantaa_attn
export DESIGN_NICKNAME = vantaa_attn
TOP_SOURCES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(TOP_SOURCES) \
                       $(PROJECT_ROOT)/rtl/common/clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/common/exp2_table.sv \
                       $(PROJECT_ROOT)/rtl/common/reset_synchronizer.sv \
                       $(PROJECT_ROOT)/rtl/common/sync_bit.sv \
                       $(PROJECT_ROOT)/rtl/common/sram_256x32.sv \
                       $(PROJECT_ROOT)/rtl/common/sram_256x64.sv \
                       $(PROJECT_ROOT)/rtl/common/sram_128x64.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/vantaa_attn_flow.sdc

# Macros
# The tile comes from its own build, and the SRAMs from the platform. Neither one's RTL is read, so
# that synthesis takes both as black boxes from their Liberty.
TILE_VIEWS ?= $(PROJECT_ROOT)/build/attn_tile/results/asap7/attn_tile/base
export SRAM_MASTERS = fakeram7_256x32 fakeram_256x64 fakeram7_128x64
SRAM_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
SRAM_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_VIEWS)/attn_tile.lef
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds
export SLOW_LIB_FILES += $(SRAM_LIBS) $(TILE_VIEWS)/attn_tile_slow.lib
export FAST_LIB_FILES += $(SRAM_LIBS) $(TILE_VIEWS)/attn_tile_fast.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/attn_tile_slow.lib

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
# The outline follows from the tile's abstract, the SRAM tiers and the top's cell area after the
# scan swap, at the specification's utilization and aspect ratio (flow/vantaa_attn/floorplan.tcl).
# The column beside the SRAM tiers keeps its rows over the 14 um that taps need. The strip between
# each row of tiles and its die edge keeps one row for the buffers of the tiles' scan ports. The
# spine keeps room for the broadcast and drain wires whatever the area gives. At 7.02 um about 400
# nets crossed each tile column against about 370 horizontal tracks, and global routing overflowed
# 76,444 times (run top-7). 37 rows keep the gap between the tile rows under 10 um.
export TILE_MASTER = attn_tile
export TILE_COLUMNS = 4
export TILE_CHANNEL = 2.0
export TILE_GRID = 0.432
export SPINE_LEAST_HEIGHT = 9.99
export TOP_UTILIZATION = 53
export TOP_ASPECT_RATIO = 7
export SRAM_CHANNEL = 2.0
# A tier lists masters, or instance patterns, from west to east.
# In the abutted outline the tiles' scan pins stand on their west edges, so the tile rows reach the
# die edges, and the aspect ratio leaves a west end of 60.48 um. The inputs' memories share the
# north tier under the KV and query ports. The value memories and the output unit's statistics
# memory share the south tier beside the match and output ports, which leaves 21 um of rows east of
# it for the reducer and the output framer.
# The zoned outline has the abutted outline's die, tiles, SRAM tiers and pins, and differs in
# placement alone (see Placement below).
OUTLINE ?= strips
ifneq ($(filter abutted zoned,$(OUTLINE)),)
export TILE_EDGE_STRIP = 0
export WEST_END_LEAST_COLUMN = 0
export SRAM_NORTH_TIER = *query_memory_a/* *query_memory_b/* *key_memory_a/* *key_memory_b/*
export SRAM_SOUTH_TIER = *value_memory_a/* *value_memory_b/* *statistics/*
else
export TILE_EDGE_STRIP = 0.81
export WEST_END_LEAST_COLUMN = 16
export SRAM_SOUTH_TIER = fakeram7_256x32
export SRAM_NORTH_TIER = fakeram_256x64 fakeram7_128x64
endif
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl

# Rows and taps
# A row keeps 1 um from a macro's side for pin access, so the 2 um channels between macros hold no
# rows. Above and below, one row clears the tiles' M5 pins.
# The placement stage loses the flow's own names for these, so they are kept under others too.
export MACRO_KEEPOUT_X = 1.0
export MACRO_KEEPOUT_Y = 0.27
export MACRO_ROWS_HALO_X = $(MACRO_KEEPOUT_X)
export MACRO_ROWS_HALO_Y = $(MACRO_KEEPOUT_Y)
export POST_TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export ROW_LEAST_WIDTH = 2.0

# Power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
# A second M6 pair runs near the spine's north edge, clear of the north tiles.
# The zoned outline leaves it out, because its 12 M6 tracks are wanted for the buses and the
# normalizer's wires where they share the spine's first 250 um. The spine then keeps the two pairs
# of the regular pitch, and global route overflowed 3,649 times instead of 6,617 (runs top-z2 and
# top-z1). The static IR drop of the spine without the pair has not been measured.
ifeq ($(OUTLINE),abutted)
export SPINE_SUPPLY_PAIR_OFFSET = 57.6
else ifeq ($(OUTLINE),zoned)
export SPINE_SUPPLY_PAIR_OFFSET =
else
export SPINE_SUPPLY_PAIR_OFFSET = 58.544
endif
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# Pins
# Pins are placed by script once the grid exists, so that they keep clear of its straps.
export POST_PDN_TCL = $(TOP_FLOW)/pins.tcl
export PIN_LAYERS_WEST = M4 M6
export PIN_LAYERS_NORTH_SOUTH = M5 M7

# Routing layers
export MAX_ROUTING_LAYER = M7

# Placement
# The target density applies over the free rows, which the spine and the west end share. The
# abutted outline's west end has 2,700 um2 of rows against the 3,390 um2 of cells that stood in the
# signed-off outline's west end (run top-eco-4), so its logic must spill into the spine's mouth. Its
# global route overflowed 3,276 times at 0.70 on the placed tile's views and 6,722 times at 0.62 on
# the routed tile's (runs top-a1 and top-a2, *Abutted outline*).
export PLACE_DENSITY = 0.62
# The zoned outline splits the spine by its traffic. The drain joins the broadcast in the spine at
# the first column's drain pins (x = 170 to 231 um), and from there to the east end about 200 bus
# nets cross every cut of the spine, against about 130 west of it (run top-a2, placed). The spine's
# first 240 um, with the west end, hold the top's logic, while further east only the rows along the
# tile edges stay open for the bus stages, the drain merges and their repeaters. The logic then
# packs into the west end and the first column's stretch at a higher density, instead of drawing the
# normalizer out along the bus. The overflow then sits over the first 250 um of the spine instead of
# x = 200 to 400 um, about 30 horizontal tracks short at its worst (runs top-z1 and top-z2).
ifeq ($(OUTLINE),zoned)
export PLACE_DENSITY = 0.75
export SPINE_LOGIC_LENGTH = 240
export SPINE_BUS_OPEN_ROWS = 4
else
export SPINE_LOGIC_LENGTH = 0
endif

# Global placement is timing-driven only. The routability mode's estimate counts the tiles' blocked
# M1 to M6 as overflow, so it saw 82% of its bins overflowed, inflated cells round after round and
# diverged (GPL-0305, run top-4). Congestion is judged by global route instead.
# The density penalty grows by at most 3% a step. At the default 5% the wire length rose fiftyfold
# near an overflow of 0.35 and never recovered, with and without the timing mode (runs top-5, top-6).
export GPL_ROUTABILITY_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -max_phi_coef 1.03
# The first 40 um of the spine are kept free of logic for the buses that enter it. The abutted
# outline needs that stretch for the west end's logic.
ifneq ($(filter abutted zoned,$(OUTLINE)),)
export SPINE_MOUTH_KEEPOUT = 0
else
export SPINE_MOUTH_KEEPOUT = 40
endif
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/placed.tcl

# Global placement leaves some buffers of the nets that cross a tile over it, up to a tile's height
# (47 um) from the nearest open row, so legalization may carry a cell 60 um (in microns here).
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 60}
export REPAIR_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)

# Clock tree
# Repair waits for the built tree, since the port budgets count from its mean arrival.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl
# The trunk hook adds the nets that the builder may touch to CTS_ARGS. Below each tap the builder
# balances the registers to the tiles' insertion delay, which their views give.
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_SPACING = 80
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/clock_tree_repair.tcl
# The core reset synchronizer's last stage drives synchronous resets and clock gate enables across
# the whole die in one cycle, so it takes its clock from the gate tap, about 150 ps ahead of the
# registers. Its 63 paths to the columns missed setup by up to 102 ps after global routing (run
# top-17). Launching early tightens the hold of those same paths, which the hold repair covers.
export CLOCK_EARLY_REGISTERS = u_core_reset/stage_second*
# A clock gate may move to a tree net whose driver stands at most this far away (in microns).
export CLOCK_GATE_HOOKUP_REACH = 150
export TOP_TIMING_SDC = $(SDC_FILE)

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
# Clock nets route on M6 and M7, which the spine's buses leave nearly free. On M4 and up, one 80 um
# trunk net detoured through the crowded spine to 73 fF and 313 ps (run top-17), and the taps
# spread over 28 ps; on M6 and M7 the trunk took 292 ps to the middle instead of 549 ps and the
# taps spread over 12 ps (run top-17 routed again on M6 and M7).
export MIN_CLK_ROUTING_LAYER = M6
# Global routing may end with a few overflowed gcells, which detailed routing resolves. 75 gcells
# stayed overflowed just east of the spine's entrance (x = 140 to 200 um, run top-10), and 9 by
# column 0's taps after 50 iterations (run top-19). The hook lets the incremental routes after
# repair end with them too.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose -allow_congestion

# Antennas
# The kit has no antenna rules, and the flow's antenna repair after global routing dropped the
# global routes where a few gcells stayed overflowed, which stopped the parasitic estimate after it
# (EST-0005, run top-19).
export SKIP_ANTENNA_REPAIR = 1

# Scan
# Chains 0 to 11 hold the top's core_clk flops, chain 12 its apb_clk flops.
export SCAN_CHAINS = 13
export SCAN_STITCH_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAIN_LIMIT = 400
# Each chain takes the registers of one clock gate in a row. Ordered by place alone, 1,700 shift
# paths between gated branches needed hold buffers (run top-8).
export SCAN_ORDER_BY_CLOCK_NET = 1

# GDS
# The platform's fakeram macros come with a LEF and Liberty view but no layout, so their cells stay
# empty in the merged GDS.
export GDS_ALLOW_EMPTY = fakeram.*
