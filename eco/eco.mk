# Amla-RRE ECOs on the frozen release database
#
# The frozen RTL, model, cases and documents stay as they are, so make still
# rebuilds the release. Each ECO's changes are patches that are applied to a
# copy of the committed tree under build.

ECO1_BUILD := build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_CONFIG := signoff/amla_rre_eco1.toml
ECO1_SYNTH_VARIANT := $(FLOW_VARIANT)-eco1

# The copy is keyed on the committed tree and the patches, by content
ECO1_TREE := $(shell git rev-parse HEAD^{tree})
ECO1_SOURCE_KEY := $(shell $(PYTHON_EXE) flow/stage_key.py --config flow/config.mk --value $(ECO1_TREE) $(ECO1_PATCHES))
ECO1_SOURCE_STAMP := $(ECO1_BUILD)/src-$(ECO1_SOURCE_KEY)
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(filter %.sv,$(shell git ls-tree --name-only $(ECO1_TREE) rtl/)))

.PHONY: eco1-src eco1-model-test eco1-function eco1-synth eco1-bench-demo eco1-netlist-demo

# ECO 1: a cell that flips more than once goes to the decoder with rel = 1
eco1-src: $(ECO1_SOURCE_STAMP)

$(ECO1_SOURCE_STAMP):
	rm -rf $(ECO1_SRC) $(ECO1_BUILD)/src-*
	mkdir -p $(ECO1_SRC)
	git archive $(ECO1_TREE) | tar -x -C $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO1_SRC) && $(PYTHON) model/make_cases.py --out tests/cases --num-bins $$(cat tests/cases/num_bins.txt)
	touch $@

eco1-model-test: $(ECO1_SOURCE_STAMP)
	cd $(ECO1_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

# The bench reads its cases under tests/cases of the folder that it runs in,
# so eco/eco1/design.json names the copy's cases by a +case path from there.
eco1-function: $(ECO1_SOURCE_STAMP)
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j 4 --out $(BUILD)/signoff/eco1-function

eco1-synth: $(ECO1_SOURCE_STAMP)
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(ECO1_SYNTH_VARIANT) RTL_FILES='$(ECO1_RTL)' FLOW_THREADS=4

# The frozen bench and cases must fail on the patched design, and only at
# cells that flip more than once. Only the valley and malformed cases hold
# such cells. ECO1_DEMO_FILES takes a netlist and its cell models in place of
# the RTL.
ECO1_DEMO := $(ECO1_BUILD)/bench-demo
ECO1_DEMO_FILES ?= $(RAM_MODELS) $(CLOCK_GATE_MODEL) $(ECO1_RTL)
ECO1_DEMO_TESTS := valley malformed

# Bench build, runs and judgement: folder, files, target name, design
define eco1_demo_run
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique -j 4 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  --Mdir $(1)/obj --top-module amla_rre_tb -o bench \
	  $(2) tb/amla_rre_tb.sv > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; echo "$(3): FAIL the bench does not build"; exit 1; }
	for test in $(ECO1_DEMO_TESTS); do \
	  timeout 300 $(1)/obj/bench +test=$$test > $(1)/$$test.log 2>&1 || true; \
	  grep -m 3 "^BENCH" $(1)/$$test.log || true; \
	done
	$(PYTHON) eco/eco1/multi_flip_mismatches.py --cases tests/cases --model model --target $(3) --design '$(4)' \
	  $(addprefix $(1)/,$(addsuffix .log,$(ECO1_DEMO_TESTS))) | tee $(1)/summary.txt
endef

eco1-bench-demo: $(ECO1_SOURCE_STAMP)
	rm -rf $(ECO1_DEMO)
	mkdir -p $(ECO1_DEMO)
	$(call eco1_demo_run,$(ECO1_DEMO),$(ECO1_DEMO_FILES),eco1-bench-demo,the patched RTL)

# The same on the ECO's gate-level netlist, with cell models made from the
# kit's Liberty. The netlist is named, not built, so a missing one fails here.
ECO1_NETLIST_DEMO := $(ECO1_BUILD)/netlist-demo
ECO1_DEMO_NETLIST ?= $(ECO1_RESULTS)/6_named.v
ECO1_CELL_MODELS := $(ECO1_NETLIST_DEMO)/cells.v
ECO1_NETLIST_FILES = $(RAM_MODELS) $(CLOCK_GATE_MODEL) $(ECO1_CELL_MODELS) $(ECO1_DEMO_NETLIST)

eco1-netlist-demo:
	$(call require,$(ECO1_DEMO_NETLIST) $(call kit_libs,SS) $(RAM_MODELS) $(CLOCK_GATE_MODEL),eco1-netlist-demo)
	rm -rf $(ECO1_NETLIST_DEMO)
	mkdir -p $(ECO1_NETLIST_DEMO)
	$(PYTHON) eco/eco1/cell_models.py $(ECO1_DEMO_NETLIST) --liberty $(call kit_libs,SS) --out $(ECO1_CELL_MODELS)
	$(call eco1_demo_run,$(ECO1_NETLIST_DEMO),$(ECO1_NETLIST_FILES),eco1-netlist-demo,the netlist $(ECO1_DEMO_NETLIST))
