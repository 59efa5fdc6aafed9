# layout checks of the targets that sign-off does not measure
# the top Makefile includes tools/tools.mk and flow/flow.mk ahead of this file, and scripts/netsim.mk after it

DB ?= $(FINAL_RESULTS)/6_final.odb
# extracted parasitics beside the database, when the flow wrote them
SPEF ?= $(wildcard $(basename $(DB)).spef)
# the testbench's activity of each run, as VCD or SAIF, and the design's instance in it
WORKLOAD_ACTIVITY ?=
WORKLOAD_SCOPE ?=
ACTIVITY_SCOPE ?= mbist_tb/dut
# the MBIST run is simulated on the netlist of DB, unless a file is given
ifeq ($(origin MBIST_ACTIVITY),undefined)
MBIST_ACTIVITY = $(MBIST_VCD)
CHECK_IR_ACTIVITY_STEP = sim-mbist-activity
endif

CHECK_TOOL ?= $(OPENROAD_EXE)
CHECK_THREADS ?= 3
CHECK_DIR = $(DESIGN_BUILD)/checks
CHECK_ENV = CHECK_INPUT=$(abspath $(DB)) CHECK_WORK=$(abspath $(CHECK_DIR))
CHECK_COMMAND = $(CHECK_TOOL) -exit -no_splash -threads $(CHECK_THREADS)

.PHONY: check-clock check-decap check-spares check-supply check-ir check-density check-supply-pins check-layout check-views check-lef

# the clock tree is timed with the level's function-mode constraints
check-clock:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; $(CHECK_ENV) CHECK_SPEF=$(SPEF) CHECK_SDC=$(abspath $(SYNTH_SDC)) \
	  $(CHECK_COMMAND) scripts/check_clock.tcl 2>&1 | tee $(CHECK_DIR)/check_clock.log

check-decap:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; $(CHECK_ENV) $(CHECK_COMMAND) scripts/check_decap.tcl 2>&1 | tee $(CHECK_DIR)/check_decap.log

check-spares:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; $(CHECK_ENV) $(CHECK_COMMAND) scripts/check_spares.tcl 2>&1 | tee $(CHECK_DIR)/check_spares.log

check-supply:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; $(CHECK_ENV) $(CHECK_COMMAND) scripts/check_supply.tcl 2>&1 | tee $(CHECK_DIR)/check_supply.log

# sign-off's own ir check measures the workload's drop, so that case runs here only on a given activity
check-ir: NETSIM_DB = $(abspath $(DB))
check-ir: $(CHECK_IR_ACTIVITY_STEP)
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; status=0; \
	if [ -n "$(WORKLOAD_ACTIVITY)" ]; then \
	  $(CHECK_ENV) CHECK_SPEF=$(SPEF) IR_CASE=workload IR_ACTIVITY=$(WORKLOAD_ACTIVITY) IR_ACTIVITY_SCOPE=$(WORKLOAD_SCOPE) \
	    $(CHECK_COMMAND) scripts/check_ir.tcl 2>&1 | tee $(CHECK_DIR)/check_ir_workload.log || status=1; \
	else \
	  echo "workload: not run, because sign-off's ir check measures it (WORKLOAD_ACTIVITY runs it here)" | tee $(CHECK_DIR)/check_ir_workload.log; \
	fi; \
	$(CHECK_ENV) CHECK_SPEF=$(SPEF) IR_CASE=mbist IR_ACTIVITY=$(MBIST_ACTIVITY) IR_ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) \
	  $(CHECK_COMMAND) scripts/check_ir.tcl 2>&1 | tee $(CHECK_DIR)/check_ir_mbist.log || status=1; \
	exit $$status

# the kit's density deck on the filled GDS, with TopMetal2's rules shown as the chip's
DENSITY_GDS ?= $(FINAL_RESULTS)/6_final.gds
DENSITY_TOP ?= $(DESIGN)
DENSITY_THREADS ?= 4
DENSITY_TIMEOUT ?= 4500
check-density:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; $(or $(PYTHON_EXE),python3) scripts/check_density.py --gds $(DENSITY_GDS) --top $(DENSITY_TOP) \
	  --work $(CHECK_DIR)/density --threads $(DENSITY_THREADS) --timeout $(DENSITY_TIMEOUT) 2>&1 | tee $(CHECK_DIR)/check_density.log

# the supply pins of the final DEF against release 1.1's, which the chip's straps land on
SUPPLY_PINS_START ?= $(REVISION_RESULTS)/6_final.def
SUPPLY_PINS_FINAL ?= $(FINAL_RESULTS)/6_final.def
check-supply-pins:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; python3 scripts/check_supply_pins.py $(SUPPLY_PINS_START) $(SUPPLY_PINS_FINAL) 2>&1 | \
	  tee $(CHECK_DIR)/check_supply_pins.log

# every check runs, and the target fails when any of them misses
# The supply pins are held to release 1.1's, which only popa_rcr has. The speed grade's MBIST drop is
# judged phase by phase.
LAYOUT_CHECKS = clock decap spares supply $(if $(filter popa_rcr,$(DESIGN)),supply-pins) \
  $(if $(filter popa_rcr_100mhz,$(DESIGN)),ir-phases ir-phases-fault,ir) density
check-layout:
	status=0; \
	for check in $(LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || status=1; \
	done; \
	exit $$status

# hand-off views against the final database, and their port arcs against the budgets of the constraints
VIEWS_INPUT ?= $(VIEWS_DIR)
VIEWS_CHECK_DIR ?= $(CHECK_DIR)
VIEWS_BUDGETS = ingress=in_*:clk:rise:4.7 egress=out_*:clk:rise:5.3 tap_in=tms,tdi,trst_n:tck:rise:50 tap_out=tdo,tdo_en:tck:fall:50
# slowest clock and data slew at the pins at which the arcs are read
VIEWS_PORT_SLEW ?= 0.35

# a clock's function-mode period from the level's limits
limit_period = $(shell python3 -c 'import tomllib; limits = tomllib.load(open("signoff/$(DESIGN).limits.toml", "rb")); \
  print(next(clock["period_ns"] for clock in limits["timing"]["clock"] if "$(1)" in clock["name"] and "func" in clock["modes"]))')

check-views:
	@mkdir -p $(VIEWS_CHECK_DIR)
	rm -f $(VIEWS_CHECK_DIR)/views_ports.tsv
	set -o pipefail; status=0; \
	$(CHECK_ENV) CHECK_LEF=$(abspath $(VIEWS_INPUT)/$(DESIGN).lef) CHECK_PORTS=$(abspath $(VIEWS_CHECK_DIR))/views_ports.tsv \
	  $(CHECK_COMMAND) scripts/check_views.tcl 2>&1 | tee $(VIEWS_CHECK_DIR)/check_views_lef.log || status=1; \
	python3 scripts/check_views.py --ports $(VIEWS_CHECK_DIR)/views_ports.tsv \
	  $(foreach corner,$(VIEW_CORNERS),--view $(corner)=$(VIEWS_INPUT)/$(DESIGN)_$(corner).lib \
	    --arrival $(corner)=$(VIEWS_INPUT)/$(DESIGN)_$(corner)_arrival.txt) \
	  --period clk=$(call limit_period,clk) --period tck=$(call limit_period,tck) $(foreach budget,$(VIEWS_BUDGETS),--budget '$(budget)') \
	  --setup-uncertainty 0.35 --hold-uncertainty 0.05 --load 0.030 --port-slew $(VIEWS_PORT_SLEW) \
	  2>&1 | tee $(VIEWS_CHECK_DIR)/check_views_lib.log || status=1; \
	exit $$status

# the abstract view's outline and pins against release 1.1's, whose views are made in its rebuild
LEF_START ?= $(REVISION_DIR)/build/views/popa_rcr.lef
check-lef:
	@mkdir -p $(VIEWS_CHECK_DIR)
	[ -f $(LEF_START) ] || $(MAKE) --no-print-directory -C $(REVISION_DIR) views > $(REVISION_DIR)/views.log 2>&1 || \
	  { tail -20 $(REVISION_DIR)/views.log; exit 1; }
	set -o pipefail; python3 scripts/compare_lef.py $(LEF_START) $(VIEWS_INPUT)/popa_rcr.lef 2>&1 | \
	  tee $(VIEWS_CHECK_DIR)/check_lef.log

# the abstract view against the design's own plan: DIE_AREA and CORE_AREA of its layout configuration,
# every pin of its pin list, six supply taps a rail and obstructions over the core, nothing on TopMetal2
.PHONY: check-abstract check-abstract-faults
ABSTRACT_LEF ?= $(VIEWS_INPUT)/$(DESIGN).lef
ABSTRACT_PINS = $(FLOW_DIR_PATH)/$(if $(filter popa_rcr,$(DESIGN)),pins.tsv,$(DESIGN)_pins.tsv)
# A rail's nearest TopMetal1 strap stands within half the strap pitch (37.8 um) of a tap's share of
# the width.
ABSTRACT_TAP_REACH = 18.9
ABSTRACT_LAYERS = Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1
ABSTRACT_COMMAND = python3 scripts/check_abstract.py --config $(FLOW_CONFIG) --pins $(ABSTRACT_PINS) --macro $(DESIGN) \
  --tap-reach $(ABSTRACT_TAP_REACH) --layers $(ABSTRACT_LAYERS) --chip-layer TopMetal2
check-abstract:
	@mkdir -p $(VIEWS_CHECK_DIR)
	set -o pipefail; $(ABSTRACT_COMMAND) --lef $(ABSTRACT_LEF) 2>&1 | tee $(VIEWS_CHECK_DIR)/check_abstract.log

# faulty copies of the abstract, each of which check-abstract must reject with its own miss
ABSTRACT_FAULTS_DIR = $(VIEWS_CHECK_DIR)/abstract_faults
check-abstract-faults:
	rm -rf $(ABSTRACT_FAULTS_DIR) && mkdir -p $(ABSTRACT_FAULTS_DIR)
	python3 tests/cases/abstract_faults.py $(ABSTRACT_LEF) $(ABSTRACT_FAULTS_DIR)
	status=0; count=0; \
	while IFS='	' read -r fault expected; do \
	  count=$$((count + 1)); \
	  if $(ABSTRACT_COMMAND) --lef $(ABSTRACT_FAULTS_DIR)/$$fault.lef > $(ABSTRACT_FAULTS_DIR)/$$fault.log 2>&1; then \
	    echo "$$fault: passed, expected a miss"; status=1; \
	  elif ! grep -qF -- "$$expected" $(ABSTRACT_FAULTS_DIR)/$$fault.log; then \
	    echo "$$fault: failed without the miss '$$expected'"; status=1; \
	  else \
	    echo "$$fault: $$(grep -F -- "$$expected" $(ABSTRACT_FAULTS_DIR)/$$fault.log | head -1)"; \
	  fi; \
	done < $(ABSTRACT_FAULTS_DIR)/faults.tsv; \
	[ $$count -gt 0 ] || { echo "no faults in $(ABSTRACT_FAULTS_DIR)/faults.tsv"; status=1; }; \
	exit $$status

# The speed grade's MBIST runs in two phases, so each phase's drop is judged alone, on the activity of
# that phase's March and with that phase's macros at their March power, the others idle. Phase 0 is
# the low halves and the table, phase 1 the high halves.
# check-ir-phases-fault costs all 25 macros at once on phase 0's activity, as a run without phases
# would load the grid, and passes only if that case misses the limit.
IR_PHASES_DB ?= $(FLOW_RESULTS)/3_place.odb
IR_PHASES = 0 1
IR_PHASE_MACROS_0 = *u_low_if* *u_table_if*
IR_PHASE_MACROS_1 = *u_high_if*
IR_PHASE_COUNT_0 = 13
IR_PHASE_COUNT_1 = 12
IR_PHASES_SPEF = $(if $(filter %.odb,$(IR_PHASES_DB)),$(wildcard $(basename $(IR_PHASES_DB)).spef))
IR_PHASES_PARASITICS = $(if $(IR_PHASES_SPEF),parasitics from $(IR_PHASES_SPEF),parasitics: no SPEF beside $(IR_PHASES_DB), so the check estimates them from the placement)
IR_PHASES_ENV = CHECK_INPUT=$(abspath $(IR_PHASES_DB)) CHECK_SDC=$(abspath constraints/$(DESIGN)_mbist.sdc) \
  CHECK_SPEF=$(IR_PHASES_SPEF) IR_CASE=mbist IR_ACTIVITY_SCOPE=$(ACTIVITY_SCOPE)
# no simulation of another level, whose activity run would write its own netsim folder
IR_PHASES_STEP = $(if $(filter popa_rcr_100mhz,$(DESIGN)),sim-mbist-activity)
IR_PHASES_GUARD = @[ "$(DESIGN)" = popa_rcr_100mhz ] || { echo "$@: only popa_rcr_100mhz runs its MBIST in phases"; exit 1; }
.PHONY: check-ir-phases check-ir-phases-fault
check-ir-phases check-ir-phases-fault: NETSIM_DB = $(abspath $(IR_PHASES_DB))
check-ir-phases: $(IR_PHASES_STEP)
	$(IR_PHASES_GUARD)
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; status=0; \
	for phase in $(IR_PHASES); do \
	  case $$phase in 0) macros='$(IR_PHASE_MACROS_0)' count=$(IR_PHASE_COUNT_0);; 1) macros='$(IR_PHASE_MACROS_1)' count=$(IR_PHASE_COUNT_1);; \
	    *) echo "check-ir-phases: no phase $$phase"; exit 1;; esac; \
	  { echo "mbist phase $$phase: $(IR_PHASES_PARASITICS)"; \
	    $(IR_PHASES_ENV) CHECK_WORK=$(abspath $(CHECK_DIR))/ir_phase$$phase IR_ACTIVITY=$(abspath $(call MBIST_PHASE_VCD,$$phase)) \
	      IR_PHASE_MACROS="$$macros" IR_PHASE_MACRO_COUNT=$$count $(CHECK_COMMAND) scripts/check_ir.tcl 2>&1; } | \
	    tee $(CHECK_DIR)/check_ir_phase$$phase.log || status=1; \
	done; \
	exit $$status

check-ir-phases-fault: $(IR_PHASES_STEP)
	$(IR_PHASES_GUARD)
	@mkdir -p $(CHECK_DIR)
	log=$(CHECK_DIR)/check_ir_phases_fault.log; \
	echo "mbist, both phases at once: $(IR_PHASES_PARASITICS)" > $$log; \
	if $(IR_PHASES_ENV) CHECK_WORK=$(abspath $(CHECK_DIR))/ir_phases_fault IR_ACTIVITY=$(abspath $(call MBIST_PHASE_VCD,0)) \
	  $(CHECK_COMMAND) scripts/check_ir.tcl >> $$log 2>&1; then \
	  cat $$log; echo "$@: both phases costed together passed, expected a miss"; exit 1; \
	elif grep -q '^MISS mbist V[DS][DS]: drop' $$log && ! grep -v '^MISS mbist V[DS][DS]: drop' $$log | grep -q '^MISS'; then \
	  grep '^MISS\|^mbist' $$log; echo "$@: both phases costed together miss the drop limit, as they must"; \
	else \
	  cat $$log; echo "$@: failed without a drop miss, or with another miss"; exit 1; \
	fi

# worst setup path into each unit (a report, not a check), on the placed database by default with
# the level's function-mode constraints, ideal clocks and parasitics estimated from the placement
UNIT_SLACK_DB ?= $(FLOW_RESULTS)/3_place.odb
UNIT_SLACK_CORE = $(if $(filter popa_rcr_100mhz,$(DESIGN)),u_core.)
.PHONY: report-unit-slack
report-unit-slack:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; CHECK_INPUT=$(abspath $(UNIT_SLACK_DB)) CHECK_SDC=$(abspath $(SYNTH_SDC)) CHECK_CORE=$(UNIT_SLACK_CORE) \
	  CHECK_MACROS='$(DESIGN_MACROS)' $(CHECK_COMMAND) scripts/unit_slack.tcl 2>&1 | tee $(CHECK_DIR)/unit_slack.log
