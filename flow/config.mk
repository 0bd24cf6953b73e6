# Amla-RRE on ASAP7, for OpenROAD-flow-scripts

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
KIT := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = amla_rre
export DESIGN_NICKNAME = amla_rre
export PLATFORM = asap7

# Macros and their views
# The RAM views are written under the build folder by flow/ram_views.py.
export RAM_VIEW_DIR ?= $(PROJECT_DIR)/build/flow/views
RAM_VIEWS = $(RAM_VIEW_DIR)/fakeram_256x64.lib $(RAM_VIEW_DIR)/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(RAM_VIEWS)

# Synthesis
export NUM_BINS ?= $(strip $(file < $(PROJECT_DIR)/tests/cases/num_bins.txt))
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --unroll-limit=1000000
export VERILOG_TOP_PARAMS = NUM_BINS $(NUM_BINS)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_REPEATABLE_BUILD = 1

# Timing corners after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_VIEWS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Outline
# The core holds the placed standard cells and the macros at 52%. The cell
# area is that of the scan-stitched placed netlist, rounded, and the outline
# is frozen with it.
export CORE_UTILIZATION_TARGET = 52
export CELL_AREA_ESTIMATE ?= 7980
export CORE_MARGIN_UM = 2.16
OUTLINE := $(shell python3 $(FLOW_DIR)/outline.py --cell-area $(CELL_AREA_ESTIMATE) \
  --utilization $(CORE_UTILIZATION_TARGET) --margin $(CORE_MARGIN_UM) \
  --macro $(KIT)/lef/fakeram_256x64.lef:20 --macro $(KIT)/lef/fakeregfile_64x64.lef:1)
ifneq ($(words $(OUTLINE)),8)
  $(error flow/outline.py gave no outline)
endif
export DIE_AREA = $(wordlist 1,4,$(OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(OUTLINE))

# Floorplan
export PIN_CHANNEL_UM = 10
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER = $(FLOW_DIR)/pin_order.cfg
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SCAN_CHAINS = 16
export SCAN_EXCLUDE = _sync

# Clock tree
# flow/clock_tree.tcl builds the core_clk tree from the pin to the leaves,
# with the plane RAM clock pins on its taps, so the builder builds only the
# reg_clk tree.
export CTS_ARGS = -clk_nets reg_clk -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/func.sdc
export RAM_CLOCK_PS
export HOLD_SLACK_MARGIN = 10

# Global route
# Timing repair ends with the clock tree stage, which keeps the routing
# stages short. The hold endpoints that it left get delay cells first.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export SKIP_ANTENNA_REPAIR = 1

# Detailed route
# ASAP7 has no antenna rules, so neither antenna repair is run.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_prepare.tcl

# Routed ECO
# flow/route_eco.tcl: on a reg_clk leaf net whose sinks see more than this
# slew at SS (60 ps at TT is the limit, SS reads 5% above TT), the sinks
# beyond the reach get a buffer of their own.
export REG_CLK_SLEW_PS = 55
export REG_CLK_REACH_UM = 25
# Each output port's buffer that stands further than this from its pin is
# moved next to the pin.
export OUTPUT_BUFFER_REACH_UM = 5

# Routed ECO mending round
# flow/route_mend.tcl: a net over the slew limit on extracted parasitics that
# repair_design leaves gets one buffer of this kind for each span on the way
# to its loads beyond the reach.
export SLEW_MEND_REACH_UM = 15
export SLEW_MEND_SPAN_UM = 30
export SLEW_MEND_BUFFER = BUFx6f_ASAP7_75t_R
# Setup repair of the round at SS, on the extracted parasitics, ps
export MEND_SETUP_MARGIN_PS = 5

# Routed clock ECO
# flow/route_clock.tcl: core_clk skew target at SS and FF (the specification
# allows 80 ps; the target leaves room for a rebuild's noise), the insertion
# that no change may pass (350 ps allowed), the floors of worst setup at SS
# and worst hold at SS and FF that no change may go under (or under the
# value before it, where that is lower), and the most changes. The hold
# floor is the hold margin that the flow repairs to (HOLD_SLACK_MARGIN):
# no repair follows this step, and a tap made slower took 4.7 ps of it in
# a lab run on the release 1.1 database.
export CLOCK_ECO_SKEW_PS = 72
export CLOCK_ECO_INSERTION_PS = 345
export CLOCK_ECO_SETUP_FLOOR_PS = 0
export CLOCK_ECO_HOLD_FLOOR_PS = 10
export CLOCK_ECO_STEPS = 40

# Threshold swaps
# flow/route_swap.tcl: the setup target of the swaps at SS on the flow's
# timer. Sign-off's timer read 0.3 ps more than the flow's on the release
# 1.1 database (+0.06 against -0.2 ps), and each rebuild or later ECO moves
# the worst path by a few ps, so the swaps aim 5 ps above zero.
export SWAP_SETUP_MARGIN_PS = 5

# Routed wire ECO
# flow/route_wire.tcl: a router V1 cut whose corner lies closer than this to
# a V1 cut inside a cell's pin is routed again (the kit's V1 corner rules ask
# 23 to 30 nm, by the cuts' M2 end caps).
export WIRE_ECO_V1_CORNER_NM = 30

# Routed timing ECO
# flow/route_timing.tcl: setup repair at SS on the extracted parasitics of
# the wire ECO's database, ps. The repair estimates the nets of each cell
# that it changes from placement, which read lighter than their wires: at a
# margin of 5 ps one threshold change gave +5.0 ps on the repair's timer and
# -0.5 ps once extracted, so the margin is 12 ps.
export TIMING_ECO_SETUP_MARGIN_PS = 12

# Routed threshold ECO
# flow/route_vt.tcl: the setup target at SS on the timing ECO's extracted
# parasitics, ps (as for the threshold swaps, sign-off's timer and a
# rebuild each move the worst path by a little), the hold floor at FF and
# SS, ps (the flow's hold margin, HOLD_SLACK_MARGIN), and the most steps.
export VT_ECO_SETUP_MARGIN_PS = 5
export VT_ECO_HOLD_FLOOR_PS = 10
export VT_ECO_STEPS = 60

# ECO 1
# eco/eco1/layout.tcl: the gate and inverter that each formatter lane gets,
# and the margins that repair around the change aims at on the extracted
# database. The margins sit under the release database's own worst slack
# (setup +5.2 ps at SS, hold +4.1 ps at FF on the flow's timer), so that
# repair acts only on paths that the change made worse.
export ECO1_OR_CELL = OR2x2_ASAP7_75t_R
export ECO1_INV_CELL = INVx1_ASAP7_75t_R
export ECO1_SETUP_MARGIN_PS = 4
export ECO1_HOLD_MARGIN_PS = 3

# Finishing
# The reference RAM has no layout in the kit.
export GDS_ALLOW_EMPTY = fake.*
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
