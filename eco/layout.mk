# ECO 1 on the routed release database: change, final stage and the
# database that sign-off reads, in a flow variant of its own

ECO1_VARIANT := $(FLOW_VARIANT)-eco1
ECO1_RESULTS := $(FLOW_BUILD)/results/asap7/amla_rre/$(ECO1_VARIANT)
ECO1_REPORTS := $(FLOW_BUILD)/reports/asap7/amla_rre/$(ECO1_VARIANT)
ECO1_STAMPS := $(FLOW_BUILD)/stamps/$(ECO1_VARIANT)
ECO1_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
  FLOW_VARIANT=$(ECO1_VARIANT) NUM_BINS=$(NUM_BINS) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' VERILOG_FILES='$(abspath $(RTL_FILES))' \
  RAM_CLOCK_PS='fakeram_256x64 $(PLANE_RAM_CLOCK_PS) fakeregfile_64x64 $(REFERENCE_RAM_CLOCK_PS)' $(FLOW_ARGS)

ECO1_KEY := $(call STAGE_KEY,--section 'ECO 1' --section 'Routed wire ECO' --value $(FINAL_KEY) eco/eco1/layout.tcl \
  eco/eco1/trunk_bands.py flow/wire_sites.py flow/eco_procs.tcl flow/eco_extract.tcl flow/clock_report.tcl)
ECO1_FINAL_KEY := $(call STAGE_KEY,--section Finishing --value $(ECO1_KEY) flow/final_report.tcl flow/clock_report.tcl)
ECO1_NAMED_KEY := $(call STAGE_KEY,--value $(ECO1_FINAL_KEY) flow/net_names.tcl)
ECO1_STAMP := $(ECO1_STAMPS)/eco1-$(ECO1_KEY)
ECO1_FINAL_STAMP := $(ECO1_STAMPS)/final-$(ECO1_FINAL_KEY)
ECO1_NAMED_STAMP := $(ECO1_STAMPS)/named-$(ECO1_NAMED_KEY)
ECO1_FINAL_ODB := $(ECO1_RESULTS)/6_final.odb
ECO1_NAMED_ODB := $(ECO1_RESULTS)/6_named.odb

.PHONY: eco1-layout eco1-final eco1-named eco1-keys

eco1-layout: $(ECO1_STAMP)
eco1-final: $(ECO1_FINAL_STAMP)
eco1-named: $(ECO1_NAMED_STAMP)

# The change on the release's final database, with its constraints
$(ECO1_STAMP): $(FINAL_STAMP)
	rm -f $(ECO1_STAMPS)/eco1-* $(ECO1_STAMPS)/final-* $(ECO1_STAMPS)/named-*
	mkdir -p $(ECO1_RESULTS) $(ECO1_STAMPS)
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_ORFS) NUM_CORES=$(ROUTE_THREADS) ECO_BASE_ODB=$(abspath $(FINAL_ODB)) ECO_FLOW_DIR=$(CURDIR)/flow ECO_DIR=$(CURDIR)/eco/eco1 \
	  RUN_SCRIPT=$(CURDIR)/eco/eco1/layout.tcl run > $(FLOW_BUILD)/$(ECO1_VARIANT)-layout.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(ECO1_VARIANT)-layout.log; exit 1; }
	cat $(ECO1_REPORTS)/eco1.txt
	touch $@

$(ECO1_FINAL_STAMP): $(ECO1_STAMP)
	rm -f $(ECO1_STAMPS)/final-* $(ECO1_STAMPS)/named-*
	$(ECO1_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  > $(FLOW_BUILD)/$(ECO1_VARIANT)-final.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(ECO1_VARIANT)-final.log; exit 1; }
	touch $@

$(ECO1_NAMED_STAMP): $(ECO1_FINAL_STAMP)
	rm -f $(ECO1_STAMPS)/named-*
	IN_ODB=$(ECO1_FINAL_ODB) OUT_ODB=$(ECO1_NAMED_ODB) OUT_NETLIST=$(ECO1_RESULTS)/6_named.v \
	  openroad -no_init -no_splash -exit flow/net_names.tcl > $(FLOW_BUILD)/$(ECO1_VARIANT)-named.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(ECO1_VARIANT)-named.log; exit 1; }
	grep "^net_names:" $(FLOW_BUILD)/$(ECO1_VARIANT)-named.log
	touch $@

eco1-keys:
	@echo "eco1 $(ECO1_KEY) final $(ECO1_FINAL_KEY) named $(ECO1_NAMED_KEY)"

# Sign-off, own checks and views of the ECO, beside the release's. The ECO
# adds no flop, so its scan chains are the release's.
ECO1_CHECKS := build/checks_eco1
ECO1_HANDOFF := HANDOFF_FLOW= HANDOFF_ODB=$(ECO1_NAMED_ODB) HANDOFF_GDS=$(ECO1_RESULTS)/6_final.gds \
  HANDOFF_SPEF=$(ECO1_RESULTS)/6_final.spef HANDOFF_DIR=build/handoff_eco1 HANDOFF_WORK=build/handoff_work_eco1

.PHONY: eco1-signoff eco1-own-checks eco1-handoff

# The frozen bench must fail on the ECO's netlist at multi-flip cells only.
eco1-own-checks: $(ECO1_NAMED_STAMP)
	cp $(FLOW_RESULTS)/scan_chains.txt $(ECO1_RESULTS)/scan_chains.txt
	@status=0; \
	$(MAKE) --no-print-directory own-checks CHECK_ODB=$(ECO1_FINAL_ODB) CHECKS=$(ECO1_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco1-netlist-demo || status=1; \
	exit $$status

eco1-handoff: $(ECO1_NAMED_STAMP)
	$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF)

eco1-signoff: $(ECO1_NAMED_STAMP)
	$(MAKE) --no-print-directory eco1-synth
	@status=0; \
	signoff run $(ECO1_CONFIG) --record --out $(BUILD)/signoff/amla_rre_eco1 || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-handoff || status=1; \
	exit $$status
