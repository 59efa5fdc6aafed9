# synthesis, layout and equivalence tools

TOOLS_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOOLS_DIR)..)

# synthesis, run from the project root
SYNTH_NETLIST = $(PROJECT_ROOT)/build/synth/popa_rcr.v
SYNTH_COMMAND = cd $(PROJECT_ROOT) && gatesyn tools/synth.tcl
SYNTH_SOURCES = $(shell cd $(PROJECT_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# the layout flow takes that netlist as it stands and synthesizes nothing
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export OPENROAD_EXE = /usr/local/bin/laypnr
export PNR_TOOL = laypnr

# equivalence of a netlist (the first word) with the RTL, in the folder of the second
EQUIVALENCE_COMMAND = cd $(PROJECT_ROOT) && tools/eqcheck.sh
EQUIVALENCE_NETLIST ?= $(SYNTH_NETLIST)

# simulator: the kit's cell models for the clock gate, the bench's own sram models
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM = poppy sim -nospecify --threads 2 --build-threads 2 --timescale 1ns/1ps
SIM_CELLS = $(KIT_VERILOG)/sg13g2_udp.v -v $(KIT_VERILOG)/sg13g2_stdcell.v
BENCH_TESTS = $(shell cd $(PROJECT_ROOT) && python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PACKAGES = model/popa_rcr_model_pkg.sv model/stimulus_pkg.sv tb/tb_fault_pkg.sv tb/popa_rcr_tb_pkg.sv
SIM_BENCH = cd $(PROJECT_ROOT) && for test in $(BENCH_TESTS); do \
	  $(SIM) --cache build/bench/cache --top popa_rcr_tb $(SIM_CELLS) $(BENCH_PACKAGES) tb/models/*.sv \
	    $(SYNTH_SOURCES) tb/popa_rcr_tb.sv +test=$$test +period_ns=11.764 > build/bench/$$test.log 2>&1; \
	  echo "$$test: $$(tail -1 build/bench/$$test.log)"; \
	  tail -1 build/bench/$$test.log | grep -qx 'BENCH PASS' || exit 1; \
	done
SIM_MODEL_CHECK = cd $(PROJECT_ROOT) && $(SIM) --top model_check_tb \
	model/popa_rcr_model_pkg.sv model/stimulus_pkg.sv tests/model/model_check_tb.sv --seed 1 > build/bench/model_check.log 2>&1; \
	tail -1 build/bench/model_check.log; tail -1 build/bench/model_check.log | grep -q '^MODEL PASS'

# every tool that the make targets call
TOOLS_NEEDED = gatesyn laypnr poppy eqcheck

# The layout flow includes this file as well and has a synth target of its own,
# so the targets stand only in the project's make.
ifeq ($(origin DESIGN_CONFIG),undefined)
.PHONY: synth equivalence tools-present

tools-present:
	@for tool in $(TOOLS_NEEDED); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

$(SYNTH_NETLIST): $(PROJECT_ROOT)/design.json $(addprefix $(PROJECT_ROOT)/,$(SYNTH_SOURCES)) \
                  $(wildcard $(PROJECT_ROOT)/constraints/*.sdc) $(TOOLS_DIR)synth.tcl
	mkdir -p $(dir $@)
	$(SYNTH_COMMAND) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)

synth: $(SYNTH_NETLIST)

equivalence: $(SYNTH_NETLIST)
	$(EQUIVALENCE_COMMAND) $(EQUIVALENCE_NETLIST) build/equivalence
endif
