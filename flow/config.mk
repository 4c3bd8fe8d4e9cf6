# Culcairn-SCU on ASAP7, read by OpenROAD-flow-scripts

export SCU_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(SCU_FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = culcairn_scu
export DESIGN_NICKNAME = culcairn_scu

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(SCU_FLOW_DIR)/constraints/culcairn_scu.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# Mapping is always ABC's timing script at ABC_CLOCK_PERIOD_IN_PS. -noabc drops only Yosys's generic ABC
# pass before it, which gave 1.3% more cells and 100 ps less register slack (run r10).
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(SCU_FLOW_DIR)/scripts/synth_encoding.tcl

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
# Every repair before detailed routing aims this far above zero, the gap between the estimates and the
# extraction measured on run r09 (run r11; specification, Setup margin before routing)
export SCU_SETUP_MARGIN = 20
export SETUP_SLACK_MARGIN = $(SCU_SETUP_MARGIN)

# Floorplan
# The L on the chip's grid, from flow/scripts/outline.py (specification, Floorplan)
export DIE_AREA := $(shell python3 $(SCU_FLOW_DIR)/scripts/outline.py die)
export CORE_AREA := $(shell python3 $(SCU_FLOW_DIR)/scripts/outline.py core)
export FOOTPRINT_TCL = $(SCU_FLOW_DIR)/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = $(wildcard $(SCU_FLOW_DIR)/scripts/scan_swap.tcl)
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export PDN_TCL = $(SCU_FLOW_DIR)/scripts/pdn.tcl

# Placement
# The repairs before routing see estimated wires. In run r23 two wide nets of the fold unit passed them
# and reached 338 ps at SS and 366 ps at FF once routed, against the 320 ps limit, so every slew repair
# before routing keeps 20% below the limit.
export SLEW_MARGIN = 20
# Timing repair on wire-load models at the floorplan takes minutes and is redone on placed wires below
export REMOVE_ABC_BUFFERS = 1
export POST_GLOBAL_PLACE_TCL = $(SCU_FLOW_DIR)/scripts/global_place_post.tcl
export POST_RESIZE_TCL = $(SCU_FLOW_DIR)/scripts/place_repair.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# Timing repair runs in POST_CTS_TCL, after the SRAM taps and with port budgets against the built tree
export SCU_SDC := $(SDC_FILE)
export PRE_CTS_TCL = $(SCU_FLOW_DIR)/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(SCU_FLOW_DIR)/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Large LVT buffers, and no non-default rule, since repair after the tree stops on the rule's nets (ODB-0445)
# The builder puts the clock gates on its macro tree, by default in clusters of up to four gates within
# 168 um, and balances that tree against the free registers coarsely: on run r33's placement the gated
# branches' mean arrivals spread from 35 ps before the registers' mean to 63 ps after it at SS. Clusters of
# two gates within 60 um brought that to -36..+42 ps and the mean insertion down by 20 ps, with 186 fewer
# hold buffers at the tree (trial runs/r34_tree_trials.rst). A cluster of one gate stops the builder
# (ORD-2008). SLVT buffers cut the insertion by another 28 ps but raised the tree's power by 45%.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L \
  -macro_clustering_size 2 -macro_clustering_max_diameter 60

# Routing
export MAX_ROUTING_LAYER = M7

# Final
export PRE_FINAL_REPORT_TCL = $(SCU_FLOW_DIR)/scripts/final_prepare.tcl
# The kit ships the SRAM as an abstract without layout, so it stays an empty cell in the GDS
export GDS_ALLOW_EMPTY = fakeram_256x128
