SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/netsim.mk
include scripts/power_estimate.mk

SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_OUT = build/signoff/$(DESIGN)
ifeq ($(DESIGN),popa_rcr)
FUNCTION_OUT = build/signoff/function
EARLY_OUT = build/signoff/early
else
FUNCTION_OUT = build/signoff/$(DESIGN).function
EARLY_OUT = build/signoff/$(DESIGN).early
endif
PLACED_DB = $(FLOW_RESULTS)/3_place.odb
PLACED_DEF = $(FLOW_RESULTS)/3_place.odb.def
CI_DIR = $(DESIGN_BUILD)/ci
PLACED_NETLIST = $(CI_DIR)/$(DESIGN)_placed.v

.PHONY: help lint model-check bench function placed-netlist placed-equivalence equivalence-2.1 equivalence-460-1.1 early ci signoff \
  signoff-460

help:
	@echo "DESIGN=popa_rcr_460      any target below for the one-lane derivative (popa_rcr by default)"
	@echo "make lint                RTL lint"
	@echo "make model-check         reference model against the mathematics"
	@echo "make bench               every testbench run in the simulator"
	@echo "make synth               synthesized netlist (build/synth, build/DESIGN/synth for another design)"
	@echo "make equivalence         synthesized netlist proved equal to the RTL"
	@echo "make equivalence-2.1     popa_rcr's synthesized netlist proved equal to release 2.1's"
	@echo "make equivalence-460-1.1 the derivative's synthesized netlist proved equal to Popa-RCR-460 1.1's"
	@echo "make layout-place        floorplan, grid, scan and placement"
	@echo "make layout-check        floorplan and scan targets on the placed design"
	@echo "make layout-place-picture picture of the placed design in the flow's folder (place.png)"
	@echo "make report-unit-slack    worst setup path into each unit of the placed design (a report)"
	@echo "make early               early sign-off on the placed design"
	@echo "make layout-eco          routed, repaired and filled GDS of the RTL as it stands"
	@echo "make base-1.0            release 1.0's final layout and views, rebuilt from its commit"
	@echo "make base-1.1            release 1.1's final layout, rebuilt from its commit"
	@echo "make base-2.0            release 2.0's synthesized netlist and final layout, rebuilt from its commit"
	@echo "make base-460-1.0        Popa-RCR-460 1.0's synthesized netlist and final layout, rebuilt from its commit"
	@echo "make base-2.1            release 2.1's synthesized netlist and final layout, rebuilt from its commit"
	@echo "make base-460-1.1        Popa-RCR-460 1.1's synthesized netlist and final layout, rebuilt from its commit"
	@echo "make views               hand-off views in build/views"
	@echo "make check-layout        own layout checks on the final database"
	@echo "make check-views         hand-off views against the final database and the port budgets"
	@echo "make check-lef           the abstract view's outline and pins against release 1.1's"
	@echo "make sim-netlist         scan, reset and MBIST simulations of the final netlist"
	@echo "make ci                  the checks that run on every landing"
	@echo "make check-release-2.1   popa_rcr's final DEF and GDS against release 2.1's"
	@echo "make check-release-460-1.1 the derivative's final DEF and GDS against Popa-RCR-460 1.1's"
	@echo "make check-abstract      the derivative's abstract view against its pin plan"
	@echo "make compare-bench-2.1   popa_rcr's bench logs against release 2.1's bench on its own sources"
	@echo "make compare-bench-460-1.1 the derivative's bench logs against Popa-RCR-460 1.1's bench on its own sources"
	@echo "make compare-bench-faults faulty copies of the level's bench logs, which its comparison must reject"
	@echo "make signoff             both levels from a clean checkout: layouts, views, sign-off and own checks"
	@echo "make signoff DESIGN=NAME one level alone (popa_rcr or popa_rcr_460)"
	@echo "make signoff-460         the derivative alone, as make signoff DESIGN=popa_rcr_460"

# rtl, with port lists of the kit cells
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET --top-module $(DESIGN_TOP) \
	  tests/lint/kit_ports.sv $(SYNTH_SOURCES)

# reference model
model-check:
	mkdir -p build/bench
	$(SIM_MODEL_CHECK)

# testbench runs in the simulator, as design.json lists them
bench:
	mkdir -p $(BENCH_DIR)
	$(SIM_BENCH)

# the layout starts from the project's own netlist
layout-synth: synth

# sign-off groups that need only the sources; the grade's also plant its own faults in the split banks'
# select and read merge, the MBIST phases and the fail flags
FUNCTION_GROUPS = lock,design,bench,coverage,mutants$(if $(filter popa_rcr_100mhz,$(DESIGN)),$(comma)faults)
comma := ,
function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_GROUPS) --out $(FUNCTION_OUT)

# the placed netlist, with scan, proved against the synthesized one, which is proved against the rtl
placed-netlist: layout-place
	mkdir -p $(CI_DIR)
	cd $(CI_DIR) && NETSIM_DB=$(PLACED_DB) NETSIM_NETLIST=$(abspath $(PLACED_NETLIST)) \
	  $(NETSIM_LAYOUT) $(abspath scripts/write_netlist.tcl)

placed-equivalence: placed-netlist
	$(EQUIVALENCE_COMMAND) $(abspath $(PLACED_NETLIST)) $(CI_DIR)/equivalence

early: layout-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(EARLY_OUT)

ci: lint model-check function synth layout-place layout-check placed-equivalence early

# main's synthesized popa_rcr against release 2.1's, rebuilt from its commit
RELEASE_2_1_NETLIST = $(RELEASE_2_1_DIR)/build/synth/popa_rcr.v
equivalence-2.1:
	@[ "$(DESIGN)" = popa_rcr ] || { echo "equivalence-2.1: release 2.1 is popa_rcr's, not $(DESIGN)'s"; exit 1; }
	$(MAKE) --no-print-directory synth base-2.1
	$(EQUIVALENCE_COMMAND) -r $(RELEASE_2_1_NETLIST) $(SYNTH_NETLIST) build/equivalence-2.1

# main's synthesized derivative against Popa-RCR-460 1.1's, rebuilt from its commit
RELEASE_460_1_1_NETLIST = $(RELEASE_460_1_1_DIR)/build/popa_rcr_460/synth/popa_rcr_460.v
equivalence-460-1.1:
	@[ "$(DESIGN)" = popa_rcr_460 ] || { echo "equivalence-460-1.1: Popa-RCR-460 1.1 is popa_rcr_460's, not $(DESIGN)'s"; exit 1; }
	$(MAKE) --no-print-directory synth base-460-1.1
	$(EQUIVALENCE_COMMAND) -r $(RELEASE_460_1_1_NETLIST) $(SYNTH_NETLIST) $(DESIGN_BUILD)/equivalence-460-1.1

# from a clean checkout to the filled GDS, the hand-off views, sign-off and the own checks
# Without DESIGN on the command line, make signoff signs off both levels and fails if either fails.
# popa_rcr's build (releases 1.1 and 2.1 rebuilt, its layout and views) runs beside the derivative's build
# and sign-off, and the two sign-off runs follow each other, each on a layout that no run is writing.
# Release 1.1 is rebuilt from its own commit, for the outline, pins and abstract that popa_rcr keeps, and
# release 2.1 for the netlist that main's must equal and the final layout that main's must keep.
# The own checks also run after a failed sign-off, and the target fails if any failed.
# The netlist simulations run on the netlist handed over in the views.
# The derivative rebuilds Popa-RCR-460 1.1 from its commit and is held to it in the same three ways, with
# its abstract checked against its own pin plan.
# SIGNOFF_ARGS_popa_rcr and SIGNOFF_ARGS_popa_rcr_460 pass options to each level's sign-off run.
# A run with --release compares its figures with runs/signoff.csv, so a level's record is written by a
# run of its own (--record) before its release run. The build runs once, ahead of the sign-off run and
# the own checks, which read it as it stands.
# The recipes call make, so make -n runs them too, sign-off included.
SIGNOFF_ARGS ?= $(SIGNOFF_ARGS_$(DESIGN))
ifeq ($(DESIGN),popa_rcr)
SIGNOFF_LOG = build/signoff.log
SIGNOFF_BASES = base-1.1 base-2.1
SIGNOFF_RELEASE_CHECKS = equivalence-2.1 check-lef check-release-2.1 compare-bench-2.1
else ifeq ($(DESIGN),popa_rcr_460)
SIGNOFF_LOG = $(DESIGN_BUILD)/signoff.log
SIGNOFF_BASES = base-460-1.1
SIGNOFF_RELEASE_CHECKS = check-abstract equivalence-460-1.1 check-release-460-1.1 compare-bench-460-1.1
else
SIGNOFF_LOG = $(DESIGN_BUILD)/signoff.log
SIGNOFF_RELEASE_CHECKS = check-abstract
endif
.PHONY: signoff-build signoff-run signoff-checks signoff-level signoff-both check-release-2.1 check-release-460-1.1 \
  compare-bench-2.1 compare-bench-460-1.1 compare-bench-faults

signoff-build: synth $(SIGNOFF_BASES) layout-eco views

signoff-run:
	mkdir -p $(dir $(SIGNOFF_LOG))
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_LOG)

signoff-checks:
	status=0; \
	$(MAKE) --no-print-directory check-layout NETLIST=$(VIEWS_DIR)/$(DESIGN).v || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	for check in $(SIGNOFF_RELEASE_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory -k sim-netlist NETLIST=$(VIEWS_DIR)/$(DESIGN).v || status=1; \
	exit $$status

signoff-level: signoff-build
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

signoff-both:
	mkdir -p build/popa_rcr_460
	status=0; \
	( $(MAKE) --no-print-directory DESIGN=popa_rcr signoff-build > build/popa_rcr-build.log 2>&1 ) & build=$$!; \
	$(MAKE) --no-print-directory DESIGN=popa_rcr_460 signoff-build && \
	$(MAKE) --no-print-directory DESIGN=popa_rcr_460 signoff-run || status=1; \
	( $(MAKE) --no-print-directory DESIGN=popa_rcr_460 signoff-checks > build/popa_rcr_460/signoff-checks.log 2>&1 ) & checks=$$!; \
	if wait $$build; then \
	  $(MAKE) --no-print-directory DESIGN=popa_rcr signoff-run || status=1; \
	  $(MAKE) --no-print-directory DESIGN=popa_rcr signoff-checks || status=1; \
	else status=1; tail -30 build/popa_rcr-build.log; fi; \
	wait $$checks || status=1; \
	cat build/popa_rcr_460/signoff-checks.log; \
	grep -h '^SIGNOFF ' build/signoff.log build/popa_rcr_460/signoff.log; \
	exit $$status

ifeq ($(origin DESIGN),command line)
signoff: signoff-level
else
signoff: signoff-both
endif

# a level's sign-off bench at this commit against its release's bench on the release's sources, each run
# by sign-off's bench alone in a folder of its own: the 12 logs must be equal line by line but for the
# $finish place, wall time and host figures (scripts/compare_bench_logs.py gives the reasons)
BENCH_DESIGN_2.1 = popa_rcr
BENCH_TITLE_2.1 = release 2.1
BENCH_COMMIT_2.1 = $(RELEASE_2_1)
BENCH_DESIGN_460-1.1 = popa_rcr_460
BENCH_TITLE_460-1.1 = Popa-RCR-460 1.1
BENCH_COMMIT_460-1.1 = $(RELEASE_460_1_1)
BENCH_LOGS = 12
# the release that each level's bench is held to
BENCH_RELEASE_popa_rcr = 2.1
BENCH_RELEASE_popa_rcr_460 = 460-1.1
# sign-off's cores for both bench runs, its own default when empty
BENCH_CORES ?=

compare-bench-2.1: BENCH_RELEASE = 2.1
compare-bench-460-1.1: BENCH_RELEASE = 460-1.1
compare-bench-faults: BENCH_RELEASE = $(BENCH_RELEASE_$(DESIGN))
BENCH_COMPARE_DIR = build/compare-bench-$(BENCH_RELEASE)
BENCH_RELEASE_DESIGN = $(BENCH_DESIGN_$(BENCH_RELEASE))
BENCH_RELEASE_TITLE = $(BENCH_TITLE_$(BENCH_RELEASE))
BENCH_RELEASE_COMMIT = $(BENCH_COMMIT_$(BENCH_RELEASE))
BENCH_RELEASE_OUT = $(abspath $(BENCH_COMPARE_DIR))/release-$(BENCH_RELEASE)
BENCH_ONLY = --only bench$(if $(BENCH_CORES), -j $(BENCH_CORES))
BENCH_COMPARE_COMMAND = python3 scripts/compare_bench_logs.py --expect $(BENCH_LOGS) $(BENCH_COMPARE_DIR)/release-$(BENCH_RELEASE)/bench

compare-bench-2.1 compare-bench-460-1.1:
	@[ "$(DESIGN)" = $(BENCH_RELEASE_DESIGN) ] || { echo "$@: $(BENCH_RELEASE_TITLE) is $(BENCH_RELEASE_DESIGN)'s, not $(DESIGN)'s"; exit 1; }
	@git cat-file -e $(BENCH_RELEASE_COMMIT)^{commit} 2>/dev/null || \
	  { echo "$@: $(BENCH_RELEASE_TITLE) (commit $(BENCH_RELEASE_COMMIT)) is not in this checkout's history"; exit 1; }
	rm -rf $(BENCH_COMPARE_DIR) && mkdir -p $(BENCH_COMPARE_DIR)/source
	git archive $(BENCH_RELEASE_COMMIT) | tar -x -C $(BENCH_COMPARE_DIR)/source
	cd $(BENCH_COMPARE_DIR)/source && signoff run signoff/$(BENCH_RELEASE_DESIGN).toml $(BENCH_ONLY) --out $(BENCH_RELEASE_OUT) \
	  > $(BENCH_RELEASE_OUT).log 2>&1; grep -q '^PASS  bench ' $(BENCH_RELEASE_OUT).log || \
	  { tail -20 $(BENCH_RELEASE_OUT).log; echo "$@: $(BENCH_RELEASE_TITLE)'s bench did not pass"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) $(BENCH_ONLY) --out $(BENCH_COMPARE_DIR)/main > $(BENCH_COMPARE_DIR)/main.log 2>&1; \
	  grep -q '^PASS  bench ' $(BENCH_COMPARE_DIR)/main.log || \
	  { tail -20 $(BENCH_COMPARE_DIR)/main.log; echo "$@: this commit's bench did not pass"; exit 1; }
	set -o pipefail; $(BENCH_COMPARE_COMMAND) $(BENCH_COMPARE_DIR)/main/bench 2>&1 | tee $(BENCH_COMPARE_DIR)/compare.log

# faulty copies of this commit's logs of the level, each of which its comparison with its release must reject
compare-bench-faults:
	@[ -n "$(BENCH_RELEASE)" ] || { echo "compare-bench-faults: $(DESIGN) has no release to compare its bench with"; exit 1; }
	test -d $(BENCH_COMPARE_DIR)/main/bench || { echo "compare-bench-faults: run make compare-bench-$(BENCH_RELEASE) first"; exit 1; }
	@grep -q '^BENCH LOGS EQUAL' $(BENCH_COMPARE_DIR)/compare.log 2>/dev/null || \
	  { echo "compare-bench-faults: make compare-bench-$(BENCH_RELEASE) did not find the logs equal"; exit 1; }
	rm -rf $(BENCH_COMPARE_DIR)/faults
	python3 tests/cases/bench_log_faults.py $(BENCH_COMPARE_DIR)/main/bench $(BENCH_COMPARE_DIR)/faults
	status=0; count=0; \
	while IFS='	' read -r fault expected; do \
	  count=$$((count + 1)); \
	  if $(BENCH_COMPARE_COMMAND) $(BENCH_COMPARE_DIR)/faults/$$fault > $(BENCH_COMPARE_DIR)/faults/$$fault.log 2>&1; then \
	    echo "$$fault: passed, expected a miss"; status=1; \
	  elif ! grep -qF -- "$$expected" $(BENCH_COMPARE_DIR)/faults/$$fault.log; then \
	    echo "$$fault: failed without '$$expected'"; cat $(BENCH_COMPARE_DIR)/faults/$$fault.log; status=1; \
	  else echo "$$fault: rejected, $$(grep -F -- "$$expected" $(BENCH_COMPARE_DIR)/faults/$$fault.log | head -1)"; fi; \
	done < $(BENCH_COMPARE_DIR)/faults/faults.tsv; \
	[ $$count -gt 0 ] || { echo "compare-bench-faults: no faults written"; status=1; }; \
	echo "compare-bench-faults: $$count faults"; exit $$status

# the derivative's sign-off alone
signoff-460:
	$(MAKE) --no-print-directory DESIGN=popa_rcr_460 signoff

# main's final layouts against their releases', rebuilt from their commits: the DEF by the release's
# checksum, the GDS record by record
check-release-2.1: RELEASE_KEY = 2.1
check-release-2.1: RELEASE_DESIGN = popa_rcr
check-release-2.1: RELEASE_TITLE = release 2.1
check-release-2.1: RELEASE_CHECKSUM = $(RELEASE_2_1_CHECKSUM)
check-release-2.1: RELEASE_RESULTS = $(RELEASE_2_1_RESULTS)
check-release-2.1: base-2.1
check-release-460-1.1: RELEASE_KEY = 460-1.1
check-release-460-1.1: RELEASE_DESIGN = popa_rcr_460
check-release-460-1.1: RELEASE_TITLE = Popa-RCR-460 1.1
check-release-460-1.1: RELEASE_CHECKSUM = $(RELEASE_460_1_1_CHECKSUM)
check-release-460-1.1: RELEASE_RESULTS = $(RELEASE_460_1_1_RESULTS)
check-release-460-1.1: base-460-1.1
check-release-2.1 check-release-460-1.1:
	@[ "$(DESIGN)" = $(RELEASE_DESIGN) ] || { echo "$@: $(RELEASE_TITLE) is $(RELEASE_DESIGN)'s, not $(DESIGN)'s"; exit 1; }
	set -o pipefail; mkdir -p $(CHECK_DIR); \
	{ test -f $(FINAL_RESULTS)/6_final.def || { echo "$@: no final DEF in $(FINAL_RESULTS)"; exit 1; }; \
	  sha256sum < $(FINAL_RESULTS)/6_final.def | \
	    awk -v want=$$(cut -d' ' -f1 $(RELEASE_CHECKSUM)) '{ print "$@: DEF", $$1; if ($$1 != want) { print "$@: DEF differs from $(RELEASE_TITLE) (" want ")"; exit 1 } }' && \
	  python3 scripts/compare_gds.py $(RELEASE_RESULTS)/6_final.gds $(FINAL_RESULTS)/6_final.gds; } 2>&1 | \
	  tee $(CHECK_DIR)/check_release_$(RELEASE_KEY).log
