TMC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TMC_BUILD ?= $(TMC_ROOT)/build
export TMC_ROOT

export DESIGN_NAME = tomelloso_mc
export DESIGN_NICKNAME = tomelloso_mc
export PLATFORM = sky130hd
export PLATFORM_DIR = $(TMC_BUILD)/flow/platform/sky130hd
export FLOW_SCRIPTS = $(TMC_ROOT)/flow/scripts

export NUM_CORES ?= 8
export OR_SEED = 7

# SRAM VIEWS
# Run-time copies from flow/make_platform.py: antenna gate area on the LEF inputs, and
# the Liberty without the 0.04 ns slew limit. The SRAMs have a typical view only.
SRAM_NAMES = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/sram/$(name)_TT_1p8V_25C.lib)
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/sram/$(name).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(name).gds)

# CORNERS
KIT_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# SYNTHESIS
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(TMC_ROOT)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(TMC_ROOT)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TMC_ROOT)/constraints/func.sdc
export FLOW_SCAN_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 12500

# No adder map and no ABC pass inside 'synth'. ABC maps with the flow's speed script (&nf),
# which uses mux2 and mux4 cells: 42,027 cells where the area script ('map', ABC_AREA = 1) gave
# 62,473 of two-input gates and fanout buffers. On one floorplan and placement density, global
# routing after five iterations overflowed 849 times instead of 67,341 (run 6).
# The floorplan's buffer-free timing repair ran over 700 iterations without progress on this
# netlist (reset removal paths need buffers), so synthesis buffers are removed there instead and
# the placement repair buffers afresh.
export ABC_AREA = 0
export REMOVE_ABC_BUFFERS = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Enable flops have a slow scan twin (sedfxtp), so enables are mapped to a mux and a plain flop.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# ABC maps with the typical view, where mux4 and the four-input OR family look cheap. At the slow
# corner each took 1.2 to 1.5 ns, and four of them held 5.1 ns of run 6's worst path after the
# tree (AW check to a head entry, -1.94 ns), so they are kept out of synthesis and repair.
export DONT_USE_CELLS += sky130_fd_sc_hd__mux4_1 sky130_fd_sc_hd__mux4_2 sky130_fd_sc_hd__mux4_4 \
  sky130_fd_sc_hd__or4_1 sky130_fd_sc_hd__or4_2 sky130_fd_sc_hd__or4_4 \
  sky130_fd_sc_hd__or4b_1 sky130_fd_sc_hd__or4b_2 sky130_fd_sc_hd__or4b_4 \
  sky130_fd_sc_hd__or4bb_1 sky130_fd_sc_hd__or4bb_2 sky130_fd_sc_hd__or4bb_4 \
  sky130_fd_sc_hd__nor4b_1 sky130_fd_sc_hd__nor4b_2 sky130_fd_sc_hd__nor4b_4 \
  sky130_fd_sc_hd__nor4bb_1 sky130_fd_sc_hd__nor4bb_2 sky130_fd_sc_hd__nor4bb_4

# FLOORPLAN
# An L: the 3:2 bounding box with its south-east quarter notched out for the PHY. The size
# puts the first synthesis (scan flops and taps included) at 46% of the L's core.
# The notch is 1.6 um wider than the quarter so that its west edge, which carries the PHY pins,
# falls on the global router's 6.9 um grid. At 1,630 um the pins stood in gcells that the notch
# obstruction nearly filled, and every PHY net overflowed there.
export DIE_WIDTH ?= 3260
export DIE_HEIGHT ?= 2174
export NOTCH_WIDTH ?= 1631.6
export NOTCH_HEIGHT ?= 1087
export CORE_MARGIN_UM ?= 10

NOTCH_X = $(shell echo "$(DIE_WIDTH) - $(NOTCH_WIDTH)" | bc)
CORE_X1 = $(shell echo "$(DIE_WIDTH) - $(CORE_MARGIN_UM)" | bc)
CORE_Y1 = $(shell echo "$(DIE_HEIGHT) - $(CORE_MARGIN_UM)" | bc)
CORE_NX = $(shell echo "$(NOTCH_X) - $(CORE_MARGIN_UM)" | bc)
CORE_NY = $(shell echo "$(NOTCH_HEIGHT) + $(CORE_MARGIN_UM)" | bc)
export DIE_AREA = 0 0 $(NOTCH_X) 0 $(NOTCH_X) $(NOTCH_HEIGHT) $(DIE_WIDTH) $(NOTCH_HEIGHT) $(DIE_WIDTH) $(DIE_HEIGHT) 0 $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) $(CORE_NX) $(CORE_MARGIN_UM) $(CORE_NX) $(CORE_NY) $(CORE_X1) $(CORE_NY) $(CORE_X1) $(CORE_Y1) $(CORE_MARGIN_UM) $(CORE_Y1)

export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_check.tcl
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# PLACEMENT
# Global placement is timing-driven. Wirelength-driven at density 0.30, the repair after placement
# ended at -2.35 and -2.25 ns (802 and 840 endpoints), and at global route the same flow gave
# -0.12 ns once and -1.00 ns after a 0.5 um shift of the macro rows (runs 16 and 18). Timing-driven
# on run 18's floorplan, the repair ended at +0.033 ns with no failing endpoint and the densest
# 100 um bin at 0.38 against 0.50, for 20 minutes of global placement at three threads
# against one (run 18's trial).
# The R stage (skid and output registers) is placed where the placer puts it. Moved into the
# band above the north macro row, under the R pins, its wiring filled the band over the first
# write-buffer macro: 7,936 overflows at global route after the tree against 356 without the
# move (run 15).
# With the area script's netlist (runs 1 to 5) no density routed: 0.55 packed the logic into one
# cluster that overflowed in about 12,600 gcells, and 0.25 to 0.38 or routability-driven
# placement still overflowed (run 4). With the speed script's netlist (run 6) a five-iteration route at 0.38 used 20 to 29% of
# met1-met3, and repeater chains held up to 3.2 ns of the worst paths, so the logic is packed
# closer (0.55 overflowed 3,198 times after five iterations, most of it over SRAMs).
# At 0.50 (run 15c) the logic gathered left of the inner corner and the east half of the upper
# arm stayed empty. Global placement left 0.52 of cell cover in the densest 100 um bins; the
# tree, the repair buffers and upsizing then brought those bins to 0.72 to 0.77 (clock buffers
# alone 16% of their cell area, repair buffers 15%), global routing overflowed there (356),
# detoured clock and data nets (-2.42 ns on a 0.3 pF net) and detailed routing left 12,691 of
# its 13,751 markers in that strip, mostly met1 shorts. The mean cover of the free area is
# 0.16 after placement, so the logic can spread: 0.30 gives 0.35 in the densest bin at
# placement for 16% more wire (HPWL 2.70 against 2.33 million um), which the same growth
# takes to about 0.55 (0.35 gave 0.40, and 0.40 with one site of padding 0.38; run 16).
export PLACE_DENSITY ?= 0.30
export GPL_ROUTABILITY_DRIVEN ?= 0
export GPL_TIMING_DRIVEN ?= 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/repair_timing_pre.tcl

# REPAIR
export SETUP_SLACK_MARGIN ?= 0.05
export HOLD_SLACK_MARGIN ?= 0.05
export TNS_END_PERCENT ?= 100

# CLOCK TREE
# Our own tree settings and the post-tree repair on budgets that follow the tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TMC_SDC = $(TMC_ROOT)/constraints/func.sdc

# ROUTING
# Signals on met1-met4 and the trunk on met3-met4 come from the platform copy's
# fastroute.tcl.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_pre.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/detail_route_pre.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report_pre.tcl

# Detailed routing and antenna settings are read from route.mk, which only the route stage
# hashes, so that a change there does not rerun synthesis.
include $(TMC_ROOT)/flow/route.mk
