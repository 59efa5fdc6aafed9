SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/netsim.mk
include scripts/power_estimate.mk

SIGNOFF_CONFIG = signoff/popa_rcr.toml
PLACED_DB = $(FLOW_RESULTS)/3_place.odb
PLACED_DEF = $(FLOW_RESULTS)/3_place.odb.def
PLACED_NETLIST = build/ci/popa_rcr_placed.v

.PHONY: help lint model-check bench function placed-netlist placed-equivalence early ci signoff

help:
	@echo "make lint                RTL lint"
	@echo "make model-check         reference model against the mathematics"
	@echo "make bench               every testbench run in the simulator"
	@echo "make synth               synthesized netlist (build/synth)"
	@echo "make equivalence         synthesized netlist proved equal to the RTL"
	@echo "make layout-place        floorplan, grid, scan and placement"
	@echo "make layout-check        floorplan and scan targets on the placed design"
	@echo "make early               early sign-off on the placed design"
	@echo "make layout-eco          routed, repaired and filled GDS of the RTL as it stands"
	@echo "make base-1.0            release 1.0's final layout and views, rebuilt from its commit"
	@echo "make base-1.1            release 1.1's final layout, rebuilt from its commit"
	@echo "make views               hand-off views in build/views"
	@echo "make check-layout        own layout checks on the final database"
	@echo "make check-views         hand-off views against the final database and the port budgets"
	@echo "make check-lef           the abstract view's outline and pins against release 1.1's"
	@echo "make sim-netlist         scan, reset and MBIST simulations of the final netlist"
	@echo "make ci                  the checks that run on every landing"
	@echo "make signoff             everything from a clean checkout, then sign-off"

# rtl, with port lists of the kit cells
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET --top-module popa_rcr \
	  tests/lint/kit_ports.sv $(SYNTH_SOURCES)

# reference model
model-check:
	mkdir -p build/bench
	$(SIM_MODEL_CHECK)

# testbench runs in the simulator, as design.json lists them
bench:
	mkdir -p build/bench
	$(SIM_BENCH)

# the layout starts from the project's own netlist
layout-synth: synth

# sign-off groups that need only the sources
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the placed netlist, with scan, proved against the synthesized one, which is proved against the rtl
placed-netlist: layout-place
	mkdir -p build/ci
	cd build/ci && NETSIM_DB=$(PLACED_DB) NETSIM_NETLIST=$(abspath $(PLACED_NETLIST)) \
	  $(NETSIM_LAYOUT) $(abspath scripts/write_netlist.tcl)

placed-equivalence: placed-netlist
	$(EQUIVALENCE_COMMAND) $(abspath $(PLACED_NETLIST)) build/ci/equivalence

early: layout-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

ci: lint model-check function synth layout-place layout-check placed-equivalence early

# from a clean checkout to the filled GDS, the hand-off views, sign-off and the own checks
# Release 1.1 is rebuilt from its own commit, for the outline and pins that release 2.0 keeps.
# The own checks also run after a failed sign-off, and the target fails if any failed.
# The netlist simulations run on the netlist handed over in the views.
SIGNOFF_ARGS ?=
signoff: synth base-1.1 layout-eco views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/popa_rcr 2>&1 | tee build/signoff.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(MAKE) --no-print-directory check-layout NETLIST=$(VIEWS_DIR)/popa_rcr.v || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory check-lef || status=1; \
	$(MAKE) --no-print-directory -k sim-netlist NETLIST=$(VIEWS_DIR)/popa_rcr.v || status=1; \
	exit $$status
