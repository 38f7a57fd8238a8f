# Izola-ACL floorplan, pins, taps, power grid and placement hooks

IZOLA_FLOORPLAN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
IZOLA_SCRIPTS := $(IZOLA_FLOORPLAN_DIR)/scripts

# Outline
# Release 1.1: a core of 4683 sites by 600 rows. The height and the west part of the outline are
# release 1.0's (frozen at RTL freeze from the first routed pass); the width is re-derived from
# the closed design in the specification ("Outline"), and the 9.5 um comes out of the strip east
# of the wall. The rows and the M4 tracks come back into step every 2.16 um, so the margin and
# the height are whole periods of it and the wall's pins land on tracks. Release 1.0 (4858
# sites, 262.332 um) builds from its own commit.
export IZOLA_CORE_WIDTH ?= 252.882
export IZOLA_CORE_HEIGHT ?= 162.00
export IZOLA_CORE_MARGIN ?= 2.16
IZOLA_DIE_WIDTH := $(shell awk 'BEGIN { printf "%.3f", $(IZOLA_CORE_WIDTH) + 2 * $(IZOLA_CORE_MARGIN) }')
IZOLA_DIE_HEIGHT := $(shell awk 'BEGIN { printf "%.3f", $(IZOLA_CORE_HEIGHT) + 2 * $(IZOLA_CORE_MARGIN) }')
IZOLA_CORE_RIGHT := $(shell awk 'BEGIN { printf "%.3f", $(IZOLA_CORE_WIDTH) + $(IZOLA_CORE_MARGIN) }')
IZOLA_CORE_TOP := $(shell awk 'BEGIN { printf "%.3f", $(IZOLA_CORE_HEIGHT) + $(IZOLA_CORE_MARGIN) }')
export DIE_AREA = 0 0 $(IZOLA_DIE_WIDTH) $(IZOLA_DIE_HEIGHT)
export CORE_AREA = $(IZOLA_CORE_MARGIN) $(IZOLA_CORE_MARGIN) $(IZOLA_CORE_RIGHT) $(IZOLA_CORE_TOP)

# Macro wall and keep-outs
# The class maps are flipped, and their pins reach M4 tracks only 1.08 um above the south
# edge. The vertical halo takes the rows under them out.
export IZOLA_TRIE_CHANNEL ?= 6.0
export IZOLA_RULE_CHANNEL ?= 20.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACEMENT_TCL = $(IZOLA_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(IZOLA_SCRIPTS)/regions.tcl

# Placement density budgets by region, as local densities at global placement
export IZOLA_MOUTH_DEPTH ?= 6.0
export IZOLA_MOUTH_FLARE ?= 4.0
export IZOLA_BUDGET_MOUTH ?= 0.35
export IZOLA_BUDGET_CHANNEL ?= 0.40
export IZOLA_BUDGET_EAST ?= 0.55

# Pins
export IO_CONSTRAINTS = $(IZOLA_SCRIPTS)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Taps
# The kit allows 30 um from any cell to a tap. Rows in the channels are
# shorter than that, so they keep their end caps as taps.
export IZOLA_TAP_PITCH ?= 25
export IZOLA_TAP_LIMIT ?= 30
export IZOLA_ROW_MIN_WIDTH ?= 1.0
export TAPCELL_TCL = $(IZOLA_SCRIPTS)/tapcell.tcl

# Power grid
export PDN_TCL = $(IZOLA_SCRIPTS)/pdn.tcl

# Scan flop swap, write-data gates and scan stitching
# SI is tied low until the chains are stitched by location after global placement.
export POST_FLOORPLAN_TCL = $(IZOLA_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(IZOLA_SCRIPTS)/global_place_post.tcl

# Supply pins of the cells added in placement, and densities by region
export POST_DETAIL_PLACE_TCL = $(IZOLA_SCRIPTS)/place_checks.tcl

# M8 and M9 resistance for the final report's IR analysis
export PRE_FINAL_REPORT_TCL = $(IZOLA_SCRIPTS)/top_layer_rc.tcl
