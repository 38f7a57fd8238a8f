# Izola-ACL base revision, ORFS design configuration
IZOLA_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

export DESIGN_NAME = izola_acl
export DESIGN_NICKNAME = izola_acl
export PLATFORM = asap7
export NUM_CORES = 4

# Paths count from the repository root, where the top-level Makefile runs the flow.
export WORK_HOME = build/orfs

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = rtl/izola_pkg.sv $(filter-out rtl/izola_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Constraints
export SDC_FILE = constraints/izola_acl.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# ORFS drops SDC_FILE after synthesis, and the SDC is read again once the clock tree is built.
export IZOLA_FLOW_SDC = $(SDC_FILE)

# SRAM macros
IZOLA_SRAMS = fakeram_256x128 fakeram_256x64 fakeram7_256x256 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach sram,$(IZOLA_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(IZOLA_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# Synthesis
#
# The platform maps at its fast corner unless told otherwise. The stock adder map (FAx1, HAxp5)
# and the abc pass inside Yosys's synth script both leave arithmetic too slow for 941 ps, so
# ORFS's own abc run does all the mapping. LVT comes first and gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Wire parasitics of the estimates, corrected against run 7's extraction
export LAYER_PARASITICS_FILE = $(IZOLA_FLOW_DIR)scripts/wire_rc.tcl

# Repair corners
#
# The fakeram views are typical only, so the same view stands in at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 15

# Repair margins
#
# Run 7 met setup at global route and missed it by 94 ps at sign-off. With the corrected wire
# capacitance the estimate should sit within about 25 ps of extraction, so repair aims 30 ps
# above zero. Sign-off found 445 pins over the slew limit and one over the capacitance limit
# that repair had passed, so repair_design keeps margins on both.
export SETUP_SLACK_MARGIN = 30
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Clock tree
#
# Timing repair waits for cts_post.tcl, which hangs the SRAM clocks on the register tree and
# reads the SDC again so that port delays count from the built tree. Non-default rules on
# the tree's nets stop repair_timing with ODB-0445, so the tree gets none.
export PRE_CTS_TCL = $(IZOLA_FLOW_DIR)scripts/cts_pre.tcl
export POST_CTS_TCL = $(IZOLA_FLOW_DIR)scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
#
# In run 7 one clock gate of stage 6 had its registers in two channels 60 um apart, and the
# tree builder's clusters, bounded only by the buffers' load, left a leaf buffer in one
# channel driving the other at 238 ps of slew (TT). Clusters are bounded to 10 sinks within
# 30 um, and the tree's wires get a buffer every 60 um.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 30 \
	-distance_between_buffers 60 -repair_clock_nets -apply_ndr none \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(IZOLA_FLOW_DIR)scripts/grt_pre.tcl

# ECO on the routed design
#
# The fill step repairs what setup and hold miss with extracted parasitics, and routes the
# touched nets again (scripts/eco.tcl).
export POST_DENSITY_FILL_TCL = $(IZOLA_FLOW_DIR)scripts/eco.tcl
export IZOLA_ECO_SETUP_MARGIN = 10
export IZOLA_ECO_HOLD_MARGIN = 10

# GDS
# The fakeram macros ship a LEF and no layout.
export GDS_ALLOW_EMPTY = fakeram.*

# Reports
#
# test_mode selects the clock ahead of the port delays' reference pin, and report_checks -from
# never ends on such an input once the tree is built.
export SKIP_REPORT_METRICS = 1

include $(IZOLA_FLOW_DIR)floorplan.mk
