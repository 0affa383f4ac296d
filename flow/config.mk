export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

export DESIGN_NAME = jessore_pdet
export DESIGN_NICKNAME = jessore_pdet
export PLATFORM = ihp-sg13g2

# sources and macros, as listed in design.json
DESIGN_JSON = $(PROJECT_ROOT)/design.json
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/jessore_pdet.sdc

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['macros']))")
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# timing: the flow closes at the revision B period
export CORE_PERIOD = 8.333
export ABC_CLOCK_PERIOD_IN_PS = 8333

# synthesis
export SYNTH_HDL_FRONTEND = slang
# every register keeps its own flip-flop, so that no two are merged
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
export ABC_AREA = 1
# Q-only reset flops, each with a scan twin of the same drive
export DONT_USE_CELLS = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1

# floorplan
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_post.tcl
export TARGET_UTILIZATION = 52
export TARGET_ASPECT_RATIO = 1.6
# standard-cell area from synthesis with scan to placement: port buffers,
# shared ties and repair (run placement-3: 729,716 to 794,466 um2)
export PLACEMENT_GROWTH = 1.09
# standard-cell area from placement to the routed database: clock tree,
# hold and slew repair (run route-2: 835,000 to 938,067 um2)
export ROUTE_GROWTH = 1.12
# Outline, srams, rows, pins and power grid stay release 2.0's, from tables
# generated from its revision A (make floorplan-tables), so that chip
# integration keeps the abstract.
export FLOORPLAN_TABLE = $(FLOW_DIR)/floorplan.csv
export PIN_TABLE = $(FLOW_DIR)/pins.csv
export GRID_TABLE = $(FLOW_DIR)/grid.csv

# placement
# scan chains stitched on the final global placement (flow/scan_stitch.tcl),
# then ties shared by nearby pins (flow/ties.tcl) and port buffers
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/clock_root.tcl
export PLACE_DENSITY_LB_ADDON = 0.20
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SCAN_CHAINS_CORE = 8
export SCAN_CHAINS_HOST = 1

# clock tree
# IHP's fanout limit of 8 holds on clock nets too. The sram clock pins are
# off the tree while it is built and get their own branch after it.
# Given no buffer list, the tree builder takes sg13g2_buf_16 for every
# buffer, which drew 34 mW of release 2.0's 61 mW; sg13g2_buf_4 leaves and
# sg13g2_buf_2/4 above them carry the same tree at a third of the power.
# The root buffer is also the cell of the delay chains that balance the
# always-clocked registers against the gated trees, and those toggle in
# idle, so it is the smallest buffer.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -buf_list {sg13g2_buf_2 sg13g2_buf_4} -root_buf sg13g2_buf_2 \
  -sink_clustering_buffer sg13g2_buf_4
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl

# repair after the tree against the constraints read again with propagated
# clocks, since the port budgets count from the registers' mean arrival
export SKIP_CTS_REPAIR_TIMING = 1
export JESSORE_SDC = $(PROJECT_ROOT)/constraints/jessore_pdet.sdc
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.1

# Sign-off extracts with 12% more capacitance at the slow corner than the
# flow's estimates, and the srams' pins have their own lower limits at the
# typical corner, so slew and capacitance are repaired with margin.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
# the stock antenna repair gives way to one with a ratio margin
export SKIP_ANTENNA_REPAIR = 1

# detailed route: repair on extracted parasitics, then route the changes
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_post.tcl

# fill, without decap cells, which break Metal1 spacing (M1.b) on IHP
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
