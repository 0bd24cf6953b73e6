# Amla-RRE physical flow through placement, on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
FLOW_BUILD := build/flow
NUM_BINS ?= $(strip $(file < tests/cases/num_bins.txt))
ifeq ($(NUM_BINS),)
  $(error flow: no NUM_BINS, and no tests/cases/num_bins.txt)
endif
FLOW_VARIANT ?= bins$(NUM_BINS)

# A fixed thread count keeps the placer's results repeatable. Detailed
# routing, the longest stage, has the machine to itself.
FLOW_THREADS := 8
ROUTE_THREADS := 14

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin. The scan flops stay usable so that repair can size them, and
# the clock gates come only from the RTL's wrapper.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# The stock flow's steps named on one command line do not depend on each
# other, so its make runs them one at a time even under make -j.
ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_BINS=$(NUM_BINS) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' VERILOG_FILES='$(abspath $(RTL_FILES))' \
  RAM_CLOCK_PS='fakeram_256x64 $(PLANE_RAM_CLOCK_PS) fakeregfile_64x64 $(REFERENCE_RAM_CLOCK_PS)' $(FLOW_ARGS)

FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/amla_rre/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/amla_rre/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/amla_rre/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_BUILD)/stamps/$(FLOW_VARIANT)
RAM_VIEW_DIR := $(CURDIR)/$(FLOW_BUILD)/views

# Paths for sign-off
SYNTH_NETLIST := $(FLOW_RESULTS)/1_2_yosys.v
FLOORPLAN_ODB := $(FLOW_RESULTS)/2_floorplan.odb
EARLY_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
CTS_ODB := $(FLOW_RESULTS)/4_cts.odb
GLOBAL_ROUTE_ODB := $(FLOW_RESULTS)/5_1_grt.odb
ROUTED_ODB := $(FLOW_RESULTS)/5_route.odb
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds
FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v
NAMED_ODB := $(FLOW_RESULTS)/6_named.odb
NAMED_NETLIST := $(FLOW_RESULTS)/6_named.v
FLOW_SDC := constraints/func.sdc constraints/shift.sdc
RAM_VIEWS := $(RAM_VIEW_DIR)/fakeram_256x64.lib $(RAM_VIEW_DIR)/fakeregfile_64x64.lib

# The core frozen with the RTL, um
FROZEN_CORE := 253.476 169.020

# Internal clock delay of the plane RAMs and the reference RAM, from the
# memory team's estimate
PLANE_RAM_CLOCK_PS := 45
REFERENCE_RAM_CLOCK_PS := 30

# Stage keys
# Each stage is keyed on the contents of what it reads, and on the key of
# the stage before it.
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
STAGE_KEY = $(shell $(PYTHON_EXE) flow/stage_key.py --config flow/config.mk $(1))
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
VIEWS_KEY := $(call STAGE_KEY,--section 'Macros and their views' \
  --value $(PLANE_RAM_CLOCK_PS) --value $(REFERENCE_RAM_CLOCK_PS) flow/ram_views.py $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeregfile_64x64.lib)
SYNTH_KEY := $(call STAGE_KEY,--section Synthesis --value $(VIEWS_KEY) --value $(NUM_BINS) \
  --value '$(FLOW_DONT_USE)' --value '$(FLOW_ARGS)' --value '$(shell grep create_clock constraints/func.sdc)' \
  $(RTL_FILES))
FLOORPLAN_KEY := $(call STAGE_KEY,--section 'Timing corners after synthesis' --section Outline \
  --section Floorplan --value $(SYNTH_KEY) constraints/func.sdc flow/outline.py flow/macro_place.tcl flow/pdn.tcl flow/scan_swap.tcl \
  flow/pins.tcl flow/pin_order.py flow/pin_order.cfg flow/layer_rc.tcl)
GLOBAL_PLACE_KEY := $(call STAGE_KEY,--section Placement --value $(FLOORPLAN_KEY) flow/scan_stitch.tcl flow/capture_place.tcl)
PLACE_KEY := $(call STAGE_KEY,--value $(GLOBAL_PLACE_KEY) flow/place_repair.tcl)
CTS_KEY := $(call STAGE_KEY,--section 'Clock tree' --value $(PLACE_KEY) \
  --value $(PLANE_RAM_CLOCK_PS) --value $(REFERENCE_RAM_CLOCK_PS) \
  flow/cts_prepare.tcl flow/clock_tree.tcl flow/clock_balance.tcl flow/cts_repair.tcl flow/clock_report.tcl)
GLOBAL_ROUTE_KEY := $(call STAGE_KEY,--section 'Global route' --value $(CTS_KEY) flow/route_prepare.tcl)
ROUTE_KEY := $(call STAGE_KEY,--section 'Detailed route' --value $(GLOBAL_ROUTE_KEY) flow/detail_route_prepare.tcl)
CI_LEGAL_KEY := $(call STAGE_KEY,--value $(GLOBAL_PLACE_KEY) flow/ci_legalize.tcl)
ECO_ROUND_KEY := $(call STAGE_KEY,--section 'Routed ECO' --value $(ROUTE_KEY) flow/route_eco.tcl flow/eco_procs.tcl \
  flow/eco_extract.tcl flow/clock_report.tcl)
ECO_MEND_KEY := $(call STAGE_KEY,--section 'Routed ECO mending round' --value $(ECO_ROUND_KEY) flow/route_mend.tcl)
CLOCK_ECO_KEY := $(call STAGE_KEY,--section 'Routed clock ECO' --value $(ECO_MEND_KEY) flow/route_clock.tcl \
  flow/swap_apply.tcl)
ECO_KEY := $(call STAGE_KEY,--section 'Threshold swaps' --value $(CLOCK_ECO_KEY) --value 5_5_swap.odb \
  flow/route_swap.tcl flow/swap_apply.tcl)
WIRE_ECO_KEY := $(call STAGE_KEY,--section 'Routed wire ECO' --value $(ECO_KEY) flow/route_wire.tcl flow/wire_sites.py \
  flow/eco_procs.tcl flow/eco_extract.tcl)
PATCH_ECO_KEY := $(call STAGE_KEY,--section 'Routed wire ECO' --value $(WIRE_ECO_KEY) flow/route_patch.tcl \
  flow/patch_sites.py flow/wire_sites.py flow/eco_procs.tcl flow/eco_extract.tcl)
TIMING_ECO_KEY := $(call STAGE_KEY,--section 'Routed timing ECO' --section 'Routed wire ECO' --value $(PATCH_ECO_KEY) \
  flow/route_timing.tcl flow/patch_sites.py flow/wire_sites.py flow/eco_procs.tcl flow/eco_extract.tcl flow/clock_report.tcl)
VT_ECO_KEY := $(call STAGE_KEY,--section 'Routed threshold ECO' --value $(TIMING_ECO_KEY) flow/route_vt.tcl \
  flow/swap_apply.tcl flow/clock_report.tcl)
FINAL_KEY := $(call STAGE_KEY,--section Finishing --value $(VT_ECO_KEY) flow/final_report.tcl flow/clock_report.tcl)

VIEWS_STAMP := $(FLOW_BUILD)/stamps/views-$(VIEWS_KEY)
SYNTH_STAMP := $(FLOW_STAMPS)/synth-$(SYNTH_KEY)
FLOORPLAN_STAMP := $(FLOW_STAMPS)/floorplan-$(FLOORPLAN_KEY)
GLOBAL_PLACE_STAMP := $(FLOW_STAMPS)/global-place-$(GLOBAL_PLACE_KEY)
PLACE_STAMP := $(FLOW_STAMPS)/place-$(PLACE_KEY)
CTS_STAMP := $(FLOW_STAMPS)/cts-$(CTS_KEY)
GLOBAL_ROUTE_STAMP := $(FLOW_STAMPS)/global-route-$(GLOBAL_ROUTE_KEY)
ROUTE_STAMP := $(FLOW_STAMPS)/route-$(ROUTE_KEY)
CI_LEGAL_STAMP := $(FLOW_STAMPS)/cilegal-$(CI_LEGAL_KEY)
CI_LEGAL_ODB := $(FLOW_BUILD)/ci/3_3_legal.odb
ECO_ROUND_STAMP := $(FLOW_STAMPS)/ecoround-$(ECO_ROUND_KEY)
ECO_MEND_STAMP := $(FLOW_STAMPS)/ecomend-$(ECO_MEND_KEY)
CLOCK_ECO_STAMP := $(FLOW_STAMPS)/ecoclock-$(CLOCK_ECO_KEY)
ECO_STAMP := $(FLOW_STAMPS)/eco-$(ECO_KEY)
WIRE_ECO_STAMP := $(FLOW_STAMPS)/ecowire-$(WIRE_ECO_KEY)
PATCH_ECO_STAMP := $(FLOW_STAMPS)/ecopatch-$(PATCH_ECO_KEY)
TIMING_ECO_STAMP := $(FLOW_STAMPS)/ecotiming-$(TIMING_ECO_KEY)
VT_ECO_STAMP := $(FLOW_STAMPS)/ecovt-$(VT_ECO_KEY)
FINAL_STAMP := $(FLOW_STAMPS)/final-$(FINAL_KEY)
NAMED_KEY := $(call STAGE_KEY,--value $(FINAL_KEY) flow/net_names.tcl)
NAMED_STAMP := $(FLOW_STAMPS)/named-$(NAMED_KEY)

.PHONY: views synth floorplan early-db place place-report place-picture synth-cells \
  floorplan-check-demo flow-keys flow-clean cts global-route route eco-round eco-mend clock-eco eco wire-eco patch-eco timing-eco vt-eco final named final-picture final-layers-picture

views: $(VIEWS_STAMP)
synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
early-db: $(GLOBAL_PLACE_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
global-route: $(GLOBAL_ROUTE_STAMP)
route: $(ROUTE_STAMP)
eco-round: $(ECO_ROUND_STAMP)
eco-mend: $(ECO_MEND_STAMP)
clock-eco: $(CLOCK_ECO_STAMP)
eco: $(ECO_STAMP)
wire-eco: $(WIRE_ECO_STAMP)
patch-eco: $(PATCH_ECO_STAMP)
timing-eco: $(TIMING_ECO_STAMP)
vt-eco: $(VT_ECO_STAMP)
final: $(FINAL_STAMP)
named: $(NAMED_STAMP)

$(SYNTH_NETLIST): $(SYNTH_STAMP) ; @:
$(FLOORPLAN_ODB): $(FLOORPLAN_STAMP) ; @:
$(EARLY_ODB): $(GLOBAL_PLACE_STAMP) ; @:
$(PLACED_ODB): $(PLACE_STAMP) ; @:
$(CTS_ODB): $(CTS_STAMP) ; @:
$(GLOBAL_ROUTE_ODB): $(GLOBAL_ROUTE_STAMP) ; @:
$(ROUTED_ODB): $(ROUTE_STAMP) ; @:
$(FINAL_ODB) $(FINAL_GDS) $(FINAL_NETLIST): $(FINAL_STAMP) ; @:
$(NAMED_ODB) $(NAMED_NETLIST): $(NAMED_STAMP) ; @:
$(RAM_VIEWS): $(VIEWS_STAMP) ; @:

# RAM views
$(VIEWS_STAMP):
	mkdir -p $(RAM_VIEW_DIR) $(FLOW_BUILD)/stamps
	$(PYTHON_EXE) flow/ram_views.py --lib $(KIT_LIB)/fakeram_256x64.lib \
	  --delay-ps $(PLANE_RAM_CLOCK_PS) --out $(RAM_VIEW_DIR)/fakeram_256x64.lib
	$(PYTHON_EXE) flow/ram_views.py --lib $(KIT_LIB)/fakeregfile_64x64.lib \
	  --delay-ps $(REFERENCE_RAM_CLOCK_PS) --out $(RAM_VIEW_DIR)/fakeregfile_64x64.lib
	rm -f $(FLOW_BUILD)/stamps/views-*
	touch $@

# Synthesis
$(SYNTH_STAMP): $(VIEWS_STAMP)
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL in rtl/"; exit 1; }
	rm -f $(FLOW_STAMPS)/synth-* $(FLOW_STAMPS)/floorplan-* $(FLOW_STAMPS)/*place-*
	mkdir -p $(FLOW_LOGS) $(FLOW_STAMPS)
	$(ORFS) do-yosys-canonicalize do-yosys > $(FLOW_BUILD)/$(FLOW_VARIANT)-synth.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-synth.log; exit 1; }
	$(PYTHON_EXE) flow/synth_cells.py $(FLOW_REPORTS)/synth_stat.txt | tee $(FLOW_REPORTS)/synth_cells.txt
	touch $@

synth-cells: $(SYNTH_STAMP)
	@cat $(FLOW_REPORTS)/synth_cells.txt

# Floorplan: outline, macros, taps, grid and pins
# The constraints join the netlist here, so that a change to them reruns
# the flow from the floorplan rather than from synthesis.
$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	rm -f $(FLOW_STAMPS)/floorplan-* $(FLOW_STAMPS)/*place-*
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan > $(FLOW_BUILD)/$(FLOW_VARIANT)-floorplan.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-floorplan.log; exit 1; }
	touch $@

# Global placement, with the scan chains stitched after it
$(GLOBAL_PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(FLOW_STAMPS)/global-place-* $(FLOW_STAMPS)/place-*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  > $(FLOW_BUILD)/$(FLOW_VARIANT)-global-place.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-global-place.log; exit 1; }
	touch $@

# Repair and detailed placement
$(PLACE_STAMP): $(GLOBAL_PLACE_STAMP)
	rm -f $(FLOW_STAMPS)/place-*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  > $(FLOW_BUILD)/$(FLOW_VARIANT)-place.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-place.log; exit 1; }
	touch $@

# Clock tree, with the RAM clock lead, hold and setup repair
$(CTS_STAMP): $(PLACE_STAMP)
	rm -f $(FLOW_STAMPS)/cts-* $(FLOW_STAMPS)/*route-* $(FLOW_STAMPS)/final-*
	$(ORFS) do-cts > $(FLOW_BUILD)/$(FLOW_VARIANT)-cts.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-cts.log; exit 1; }
	touch $@

# Global route, judged by its overflow
$(GLOBAL_ROUTE_STAMP): $(CTS_STAMP)
	rm -f $(FLOW_STAMPS)/*route-* $(FLOW_STAMPS)/final-*
	$(ORFS) do-5_1_grt > $(FLOW_BUILD)/$(FLOW_VARIANT)-global-route.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-global-route.log; exit 1; }
	touch $@

# The global placement made legal, for the floorplan rules in CI
$(CI_LEGAL_STAMP): $(GLOBAL_PLACE_STAMP)
	rm -f $(FLOW_STAMPS)/cilegal-*
	mkdir -p $(dir $(CI_LEGAL_ODB))
	$(ORFS) CI_IN_ODB=$(abspath $(EARLY_ODB)) CI_OUT_ODB=$(abspath $(CI_LEGAL_ODB)) \
	  RUN_SCRIPT=$(CURDIR)/flow/ci_legalize.tcl run > $(FLOW_BUILD)/$(FLOW_VARIANT)-ci-legal.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-ci-legal.log; exit 1; }
	touch $@

# Detailed route and filler cells
$(ROUTE_STAMP): $(GLOBAL_ROUTE_STAMP)
	rm -f $(FLOW_STAMPS)/route-* $(FLOW_STAMPS)/ecoround-* $(FLOW_STAMPS)/ecomend-* $(FLOW_STAMPS)/ecoclock-* $(FLOW_STAMPS)/eco-* $(FLOW_STAMPS)/ecowire-* $(FLOW_STAMPS)/ecopatch-* $(FLOW_STAMPS)/ecotiming-* $(FLOW_STAMPS)/ecovt-* $(FLOW_STAMPS)/final-*
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  > $(FLOW_BUILD)/$(FLOW_VARIANT)-route.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-route.log; exit 1; }
	touch $@

# ECO on the routed database, in three steps, each with its own stamp:
# a round of repair followed by a whole new global and detailed route
# (flow/route_eco.tcl), a mending round with new routes for the nets that it
# changes alone (flow/route_mend.tcl), then threshold swaps that keep every
# wire (flow/route_swap.tcl chooses them, flow/swap_apply.tcl makes them).
# A last step routes again the wires that break the kit's rules where the
# router does not see them (flow/route_wire.tcl). It reads the filled
# database and writes the one that the final stage reads.
$(ECO_ROUND_STAMP): $(ROUTE_STAMP)
	rm -f $(FLOW_STAMPS)/ecoround-* $(FLOW_STAMPS)/ecomend-* $(FLOW_STAMPS)/ecoclock-* $(FLOW_STAMPS)/eco-* $(FLOW_STAMPS)/ecowire-* $(FLOW_STAMPS)/ecopatch-* $(FLOW_STAMPS)/ecotiming-* $(FLOW_STAMPS)/ecovt-* $(FLOW_STAMPS)/final-*
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl run \
	  > $(FLOW_BUILD)/$(FLOW_VARIANT)-eco.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-eco.log; exit 1; }
	cat $(FLOW_REPORTS)/5_4_eco.txt
	touch $@

$(ECO_MEND_STAMP): $(ECO_ROUND_STAMP)
	rm -f $(FLOW_STAMPS)/ecomend-* $(FLOW_STAMPS)/ecoclock-* $(FLOW_STAMPS)/eco-* $(FLOW_STAMPS)/ecowire-* $(FLOW_STAMPS)/ecopatch-* $(FLOW_STAMPS)/ecotiming-* $(FLOW_STAMPS)/ecovt-* $(FLOW_STAMPS)/final-*
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) RUN_SCRIPT=$(CURDIR)/flow/route_mend.tcl run \
	  > $(FLOW_BUILD)/$(FLOW_VARIANT)-mend.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-mend.log; exit 1; }
	cat $(FLOW_REPORTS)/5_4_mend.txt
	touch $@

# Routed clock ECO: threshold changes of clock cells chosen on the mending
# round's extracted parasitics (flow/route_clock.tcl), made with every wire
# kept (flow/swap_apply.tcl). The wires are those of the mending round, so
# its SPEF is the new database's.
$(CLOCK_ECO_STAMP): $(ECO_MEND_STAMP)
	rm -f $(FLOW_STAMPS)/ecoclock-* $(FLOW_STAMPS)/eco-* $(FLOW_STAMPS)/ecowire-* $(FLOW_STAMPS)/ecopatch-* $(FLOW_STAMPS)/ecotiming-* $(FLOW_STAMPS)/ecovt-* $(FLOW_STAMPS)/final-*
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/route_clock.tcl run > $(FLOW_BUILD)/$(FLOW_VARIANT)-clock-eco.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-clock-eco.log; exit 1; }
	SWAP_ODB=$(FLOW_RESULTS)/5_4_mend.odb SWAP_LIST=$(FLOW_RESULTS)/5_4_clock_changes.txt SWAP_OUT=$(FLOW_RESULTS)/5_4_clock.odb \
	  openroad -no_init -no_splash -exit flow/swap_apply.tcl >> $(FLOW_BUILD)/$(FLOW_VARIANT)-clock-eco.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-clock-eco.log; exit 1; }
	cp $(FLOW_RESULTS)/5_4_mend.spef $(FLOW_RESULTS)/5_4_clock.spef
	cat $(FLOW_REPORTS)/5_4_clock.txt
	touch $@

$(ECO_STAMP): $(CLOCK_ECO_STAMP)
	rm -f $(FLOW_STAMPS)/eco-* $(FLOW_STAMPS)/ecowire-* $(FLOW_STAMPS)/ecopatch-* $(FLOW_STAMPS)/ecotiming-* $(FLOW_STAMPS)/ecovt-* $(FLOW_STAMPS)/final-*
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/route_swap.tcl run > $(FLOW_BUILD)/$(FLOW_VARIANT)-swap.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-swap.log; exit 1; }
	SWAP_ODB=$(FLOW_RESULTS)/5_4_clock.odb SWAP_LIST=$(FLOW_RESULTS)/5_5_swaps.txt SWAP_OUT=$(FLOW_RESULTS)/5_5_swap.odb \
	  openroad -no_init -no_splash -exit flow/swap_apply.tcl >> $(FLOW_BUILD)/$(FLOW_VARIANT)-swap.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-swap.log; exit 1; }
	cat $(FLOW_REPORTS)/5_4_eco.txt $(FLOW_REPORTS)/5_4_mend.txt $(FLOW_REPORTS)/5_4_clock.txt \
	  $(FLOW_REPORTS)/5_5_swap_slack_before.txt $(FLOW_REPORTS)/5_5_swap_slack_after.txt $(FLOW_REPORTS)/5_5_swap.txt
	touch $@

# Routed wire ECO: the wires that break the kit's spacing or V1 corner rules
# where the router does not see them, routed again (flow/route_wire.tcl,
# which lists them with flow/wire_sites.py), then a second pass that counts
# via pads and the router's patches too (flow/route_patch.tcl). The first
# pass's database is kept as 5_6_wire.odb for the second; a build whose
# first pass ran before it was kept takes it from 5_route.odb.
$(WIRE_ECO_STAMP): $(ECO_STAMP)
	rm -f $(FLOW_STAMPS)/ecowire-* $(FLOW_STAMPS)/ecopatch-* $(FLOW_STAMPS)/ecotiming-* $(FLOW_STAMPS)/ecovt-* $(FLOW_STAMPS)/final-* $(FLOW_RESULTS)/5_6_wire.odb
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) RUN_SCRIPT=$(CURDIR)/flow/route_wire.tcl run \
	  > $(FLOW_BUILD)/$(FLOW_VARIANT)-wire.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-wire.log; exit 1; }
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_6_wire.odb
	touch $@

$(PATCH_ECO_STAMP): $(WIRE_ECO_STAMP)
	rm -f $(FLOW_STAMPS)/ecopatch-* $(FLOW_STAMPS)/ecotiming-* $(FLOW_STAMPS)/ecovt-* $(FLOW_STAMPS)/final-* $(FLOW_RESULTS)/5_7_patch.odb
	test -f $(FLOW_RESULTS)/5_6_wire.odb || cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_6_wire.odb
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) RUN_SCRIPT=$(CURDIR)/flow/route_patch.tcl run \
	  > $(FLOW_BUILD)/$(FLOW_VARIANT)-patch.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-patch.log; exit 1; }
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_7_patch.odb
	touch $@

# Routed timing ECO: the last setup and slew misses, repaired on the
# extracted parasitics with new routes for the changed nets alone
# (flow/route_timing.tcl). The wire ECO's second pass keeps its database as
# 5_7_patch.odb for it; a build whose second pass ran before that was kept
# takes it from 5_route.odb.
$(TIMING_ECO_STAMP): $(PATCH_ECO_STAMP)
	rm -f $(FLOW_STAMPS)/ecotiming-* $(FLOW_STAMPS)/ecovt-* $(FLOW_STAMPS)/final-*
	test -f $(FLOW_RESULTS)/5_7_patch.odb || cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_7_patch.odb
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) RUN_SCRIPT=$(CURDIR)/flow/route_timing.tcl run \
	  > $(FLOW_BUILD)/$(FLOW_VARIANT)-timing.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-timing.log; exit 1; }
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_8_timing.odb
	touch $@

# Routed threshold ECO: the last setup misses at SS, by threshold changes
# chosen on the timing ECO's extracted parasitics (flow/route_vt.tcl) and
# made with every wire kept (flow/swap_apply.tcl). The wires are the timing
# ECO's, so its SPEF stands for the result. The timing ECO keeps its
# database as 5_8_timing.odb; a build whose timing ECO ran before that was
# kept takes it from 5_route.odb.
$(VT_ECO_STAMP): $(TIMING_ECO_STAMP)
	rm -f $(FLOW_STAMPS)/ecovt-* $(FLOW_STAMPS)/final-*
	test -f $(FLOW_RESULTS)/5_8_timing.odb || cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_8_timing.odb
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/route_vt.tcl run > $(FLOW_BUILD)/$(FLOW_VARIANT)-vt.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-vt.log; exit 1; }
	SWAP_ODB=$(FLOW_RESULTS)/5_8_timing.odb SWAP_LIST=$(FLOW_RESULTS)/5_9_vt_changes.txt SWAP_OUT=$(FLOW_RESULTS)/5_route.odb \
	  openroad -no_init -no_splash -exit flow/swap_apply.tcl >> $(FLOW_BUILD)/$(FLOW_VARIANT)-vt.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-vt.log; exit 1; }
	cat $(FLOW_REPORTS)/5_9_vt_slack_before.txt $(FLOW_REPORTS)/5_9_vt_slack_after.txt $(FLOW_REPORTS)/5_9_vt.txt
	touch $@

# Final database, netlist, parasitics, report and GDS
$(FINAL_STAMP): $(VT_ECO_STAMP)
	rm -f $(FLOW_STAMPS)/final-*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  > $(FLOW_BUILD)/$(FLOW_VARIANT)-final.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-final.log; exit 1; }
	touch $@

# The database that sign-off reads, with net names apart from instance names
$(NAMED_STAMP): $(FINAL_STAMP)
	rm -f $(FLOW_STAMPS)/named-*
	IN_ODB=$(FINAL_ODB) OUT_ODB=$(NAMED_ODB) OUT_NETLIST=$(NAMED_NETLIST) \
	  openroad -no_init -no_splash -exit flow/net_names.tcl > $(FLOW_BUILD)/$(FLOW_VARIANT)-named.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(FLOW_VARIANT)-named.log; exit 1; }
	grep "^net_names:" $(FLOW_BUILD)/$(FLOW_VARIANT)-named.log
	touch $@

# The routed block: RAMs, cells and the clock trunk's wires, no power wires
final-picture: $(FINAL_STAMP)
	$(PYTHON_EXE) flow/picture.py --odb $(FINAL_ODB) --clock --width 1200 --out $(FLOW_BUILD)/$(FLOW_VARIANT)-final.png

# The routed block's signal layers M2 to M7 from the GDS
final-layers-picture: $(FINAL_STAMP)
	$(PYTHON_EXE) flow/layout_picture.py --gds $(FINAL_GDS) --out $(FLOW_BUILD)/$(FLOW_VARIANT)-final-layers.png

# Placed timing, utilization and picture
place-report: $(PLACE_STAMP)
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl run > $(FLOW_BUILD)/$(FLOW_VARIANT)-report.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(FLOW_VARIANT)-report.log; exit 1; }
	@cat $(FLOW_REPORTS)/place_summary.txt

place-picture: $(PLACE_STAMP)
	$(PYTHON_EXE) flow/picture.py --odb $(PLACED_ODB) --out $(FLOW_BUILD)/$(FLOW_VARIANT)-place.png

# The floorplan check must fail on a pin order that puts the scan inputs on
# the east edge.
floorplan-check-demo: $(PLACE_STAMP)
	sed 's/^#W 46 52$$/#E 46 52/' flow/pin_order.cfg > $(FLOW_BUILD)/wrong_pin_order.cfg
	! $(PYTHON_EXE) flow/check_floorplan.py --odb $(PLACED_ODB) --config flow/config.mk \
	  --pins $(FLOW_BUILD)/wrong_pin_order.cfg > $(FLOW_BUILD)/wrong_pin_order.txt 2>&1
	grep "scan_en on edge W, wanted E" $(FLOW_BUILD)/wrong_pin_order.txt
	! $(PYTHON_EXE) flow/check_floorplan.py --odb $(PLACED_ODB) --config flow/config.mk \
	  --pins flow/pin_order.cfg --die-ratio 1.487 --core-size 253.530 169.020 > $(FLOW_BUILD)/wrong_outline.txt 2>&1
	grep "not 1.487 within one site" $(FLOW_BUILD)/wrong_outline.txt
	grep "frozen at 253.530 x 169.020 um" $(FLOW_BUILD)/wrong_outline.txt

flow-keys:
	@echo "views $(VIEWS_KEY) synth $(SYNTH_KEY) floorplan $(FLOORPLAN_KEY) global-place $(GLOBAL_PLACE_KEY) place $(PLACE_KEY)"
	@echo "cts $(CTS_KEY) global-route $(GLOBAL_ROUTE_KEY) route $(ROUTE_KEY)"
	@echo "ecoround $(ECO_ROUND_KEY) ecomend $(ECO_MEND_KEY) ecoclock $(CLOCK_ECO_KEY) eco $(ECO_KEY) ecowire $(WIRE_ECO_KEY) ecopatch $(PATCH_ECO_KEY) ecotiming $(TIMING_ECO_KEY) ecovt $(VT_ECO_KEY) final $(FINAL_KEY) named $(NAMED_KEY)"

flow-clean:
	rm -rf $(FLOW_BUILD)/results/asap7/amla_rre/$(FLOW_VARIANT) $(FLOW_LOGS) $(FLOW_REPORTS) \
	  $(FLOW_BUILD)/objects/asap7/amla_rre/$(FLOW_VARIANT) $(FLOW_STAMPS)
