export DESIGN = popa_rcr_460
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NAME = popa_rcr_460
export WORK_HOME = $(PROJECT_DIR)/build/popa_rcr_460/$(or $(LAYOUT_NAME),flow)

# libraries
SRAM_NAMES = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# floorplan
# The outline follows from the bank grid: four bank columns, the two channels and the east band at the
# widths that popa_rcr's layout gives them, and no west column (implementation notes, Floorplan of
# popa_rcr_460). The placeable utilization is what that grid leaves for this netlist.
export DIE_AREA = 0 0 2931.84 2460.78
export CORE_AREA = 2.40 3.78 2929.44 2457.00
export PLACEABLE_UTILIZATION = 43
export PLANNED_UTILIZATION = 43
export REGION_SHARES = channel_1 138.6 channel_2 138.1 east 63.1

# macros and pins
export TABLE_MASTER = RM_IHPSG13_1P_512x64_c2_bm_bist
# column and row of banks 0 to 9: pairs 0 and 1 across channel 1 in the south and north rows, pairs 2
# to 4 across channel 2; the middle row of columns 1 and 2 is the logic region
export BANK_SLOTS = 1 0 2 0 1 2 2 2 3 0 4 0 3 1 4 1 3 2 4 2
# the table stands in the logic region with its pins east, west of it a strip for the ingress pins
# and the parser
export TABLE_PLACE = slot
export TABLE_OFFSET = 100
export PIN_LIST = $(FLOW_DIR)/popa_rcr_460_pins.tsv

# placement
# a little above the rows' 43 %
export PLACE_DENSITY = 0.50

# clock tree
export CLOCK_REGIONS = slot_1 channel_1 slot_2 channel_2 east
# A pad drives the next pad or the top buffer of its tree, which the smallest buffer does as well. With
# buf_8 the pads filled the east band's rows at the trunk (full-1: 999 pads, a decap window at 3.45 %).
export CLOCK_PAD_CELL = sg13g2_buf_2
# Registers stand farther apart than in popa_rcr, so leaf clusters of 60 um held under three sinks (trial-1:
# 1,831 leaf buffers for 5,100 sinks, 2.9 mW). At 120 um the leaf wires spread the latest trees beyond the
# skew margin (0.585 ns); 90 um keeps most of the saving.
export CTS_CLUSTER_DIAMETER = 90
# The earliness that every tree of a trunk tap shares is padded once on the tap's gate branch.
export CLOCK_BRANCH_PADS = 1

# scan enable
# the clock gates' test enables get a branch of their own from the south pin
export SCAN_ENABLE_GATE_BRANCH = 1

# placement regions
# The TAP stands at the south end of channel 1, beside the test pins. The MBIST controller stands at the
# middle of the box that its 11 collars span, where its longest path to a collar is shortest.
export PLACEMENT_REGIONS = tap u_core.u_tap.* 649 20 788 160 mbist u_core.u_mbist.* 1165 1042 1365 1242
