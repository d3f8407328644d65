FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = hermippe_demod
export DESIGN_NICKNAME = hermippe_demod

# sources, package first
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES ?= $(RTL_DIR)/demod_pkg.sv \
	$(filter-out $(RTL_DIR)/demod_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(FLOW_DIR)/constraints/flow.sdc
export DEMOD_CONSTRAINTS = $(FLOW_DIR)/constraints

# kit SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist \
	RM_IHPSG13_1P_256x32_c2_bm_bist \
	RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
# Repair sees all three corners, since the typical one has the tightest limits at the SRAM pins and
# the clock-pin slew limit is set there.
export CORNERS = slow typ fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
export LIB_FILES = $(TYP_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518

# floorplan
# The outline is frozen at release 1.0's, whose core was sized at 52% starting utilization of its netlist
# (run full-8: core 1882.56 x 1175.58 um at margins of 21 sites and 3 rows, die 2,279,953 um2 under the
# die_area_um2 limit). The present netlist starts at about 52.4% in it.
export DIE_AREA = 0 0 1902.720 1198.260
export CORE_AREA = 10.080 11.340 1892.640 1186.920
export REMOVE_ABC_BUFFERS = 1
export PRE_MACRO_PLACE_TCL = $(FLOW_DIR)/scan_replace.tcl
export SCAN_FLOP = sg13g2_sdfrbp_1
export SCAN_EXCLUDE = occ_*
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# Signals stay on Metal1 to Metal5: Metal1 carries only the cells' pins and the rails, so routing starts
# on Metal2, and TopMetal1 and TopMetal2 are left to the grid and the chip.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Hold repair aims 140 ps past zero after the tree, after global routing and in the ECO. Sign-off
# reads hold up to 50 ps lower than the flow (fast corner at minimum RC, port references), and the
# routed database lost another 30 ps against global routing. Design repair keeps a fifth below each
# slew and capacitance limit, since routed nets run longer than their placement and global-route
# estimates.
export HOLD_SLACK_MARGIN = 0.14
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at most eight sinks.
# CTS_ARGS replaces the stock flags, so all of them are given here, and clock_prep.tcl adds the nets
# below the trunks and clock gates.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prep.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 \
	-repair_clock_nets -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export DEMOD_SDC = $(SDC_FILE)

# routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
# Decap cells break Metal1 spacing on this kit, so only plain fill goes in.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# The metrics reports time from the port pins through the clock muxes, which does not end once the
# port delays count from a reference pin.
export SKIP_REPORT_METRICS = 1
