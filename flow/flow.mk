# the layout of each design: popa_rcr from config.mk, any other level from a file of its own that
# may include config.mk and set what differs
DESIGN ?= popa_rcr
FLOW_DIR_PATH := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ifeq ($(DESIGN),popa_rcr)
FLOW_CONFIG := $(FLOW_DIR_PATH)/config.mk
FLOW_WORK = build/flow_b
VIEWS_DIR = $(abspath build/views)
VIEWS_LOG_DIR = $(abspath build/views_logs)
FLOW_SRAMS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
else
FLOW_CONFIG := $(FLOW_DIR_PATH)/$(DESIGN).mk
# LAYOUT_NAME gives a trial layout a run folder of its own beside the default one
LAYOUT_NAME ?= flow
FLOW_WORK = build/$(DESIGN)/$(LAYOUT_NAME)
VIEWS_DIR = $(abspath build/$(DESIGN)/views)
VIEWS_LOG_DIR = $(abspath build/$(DESIGN)/views_logs)
FLOW_SRAMS = $(FLOW_SRAMS_$(DESIGN))
# the own checks read the design's macros and count them
export CHECK_MACROS = $(FLOW_SRAMS)
export CHECK_MACRO_COUNT = $(FLOW_MACRO_COUNT_$(DESIGN))
endif
FLOW_SRAMS_popa_rcr_460 = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
FLOW_MACRO_COUNT_popa_rcr_460 = 11
FLOW_SRAMS_popa_rcr_100mhz = RM_IHPSG13_1P_1024x64_c2_bm_bist
FLOW_MACRO_COUNT_popa_rcr_100mhz = 25
FLOW_RESULTS = $(abspath $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/base)
FLOW_LOGS = $(abspath $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/base)
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG)
# the copied netlist is never made again within one call, or every stage would run anew
LAYOUT_KEEP_NETLIST = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: base-1.0 base-1.1 base-2.0 base-460-1.0 base-2.1 base-460-1.1 layout-synth layout-floorplan layout-global-place layout-place layout-cts layout-route layout-final \
  layout-eco layout-fill layout-picture layout-place-picture layout-final-check layout-check layout-clean views

# release 1.0, rebuilt from its own commit, is the start of the metal-only change of release 1.1
RELEASE_1_0 = 7422af261aa623e59cfdbc9c18eb7cb6cc140836
BASE_DIR = $(abspath build/base-1.0)
BASE_RESULTS = $(BASE_DIR)/build/flow_b/results/ihp-sg13g2/popa_rcr/base
BASE_CHECKSUM = runs/base-1.0.sha256
# The export is built once, because the release's own layout-eco changes its own input, and its final
# DEF must match the checksum of release 1.0's.
base-1.0:
	@git cat-file -e $(RELEASE_1_0)^{commit} 2>/dev/null || \
	  { echo "base-1.0: release 1.0 (commit $(RELEASE_1_0)) is not in this checkout's history"; exit 1; }
	if [ "$$(cat $(BASE_DIR)/.exported 2>/dev/null)" != "$(RELEASE_1_0)" ]; then \
	  rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR) && git archive $(RELEASE_1_0) | tar -x -C $(BASE_DIR) && \
	  echo $(RELEASE_1_0) > $(BASE_DIR)/.exported; fi
	[ -f $(BASE_DIR)/.built ] || { $(MAKE) --no-print-directory -C $(BASE_DIR) layout-eco views > $(BASE_DIR)/build.log 2>&1 && touch $(BASE_DIR)/.built; } || \
	  { tail -30 $(BASE_DIR)/build.log; exit 1; }
	cd $(BASE_RESULTS) && sha256sum -c $(abspath $(BASE_CHECKSUM))

# release 1.1, the metal-only change of release 1.0, rebuilt from its own commit, whose rules rebuild
# release 1.0 in turn. Its final DEF is the start that release 2.0 keeps the outline and pins of.
RELEASE_1_1 = 76ced249734a4b4d2cd8fa2b4761aee7f32c62ae
REVISION_DIR = $(abspath build/base-1.1)
REVISION_RESULTS = $(REVISION_DIR)/build/flow_b/results/ihp-sg13g2/popa_rcr/eco
REVISION_CHECKSUM = runs/base-1.1.sha256
base-1.1:
	@git cat-file -e $(RELEASE_1_1)^{commit} 2>/dev/null || \
	  { echo "base-1.1: release 1.1 (commit $(RELEASE_1_1)) is not in this checkout's history"; exit 1; }
	if [ "$$(cat $(REVISION_DIR)/.exported 2>/dev/null)" != "$(RELEASE_1_1)" ]; then \
	  rm -rf $(REVISION_DIR) && mkdir -p $(REVISION_DIR) && git archive $(RELEASE_1_1) | tar -x -C $(REVISION_DIR) && \
	  echo $(RELEASE_1_1) > $(REVISION_DIR)/.exported; fi
	[ -f $(REVISION_DIR)/.built ] || { GIT_DIR=$(abspath $(shell git rev-parse --git-common-dir)) \
	  $(MAKE) --no-print-directory -C $(REVISION_DIR) synth layout-revision > $(REVISION_DIR)/build.log 2>&1 && \
	  touch $(REVISION_DIR)/.built; } || { tail -30 $(REVISION_DIR)/build.log; exit 1; }
	cd $(REVISION_RESULTS) && sha256sum -c $(abspath $(REVISION_CHECKSUM))

# release 2.0, rebuilt from its own commit
RELEASE_2_0 = a8a9963276a901ddab9e25b900dc1d702770f9bb
RELEASE_2_0_DIR = $(abspath build/base-2.0)
RELEASE_2_0_RESULTS = $(RELEASE_2_0_DIR)/build/flow_b/results/ihp-sg13g2/popa_rcr/base
RELEASE_2_0_CHECKSUM = runs/base-2.0.sha256
base-2.0:
	@git cat-file -e $(RELEASE_2_0)^{commit} 2>/dev/null || \
	  { echo "base-2.0: release 2.0 (commit $(RELEASE_2_0)) is not in this checkout's history"; exit 1; }
	if [ "$$(cat $(RELEASE_2_0_DIR)/.exported 2>/dev/null)" != "$(RELEASE_2_0)" ]; then \
	  rm -rf $(RELEASE_2_0_DIR) && mkdir -p $(RELEASE_2_0_DIR) && git archive $(RELEASE_2_0) | tar -x -C $(RELEASE_2_0_DIR) && \
	  echo $(RELEASE_2_0) > $(RELEASE_2_0_DIR)/.exported; fi
	[ -f $(RELEASE_2_0_DIR)/.built ] || { $(MAKE) --no-print-directory -C $(RELEASE_2_0_DIR) synth layout-eco > $(RELEASE_2_0_DIR)/build.log 2>&1 && \
	  touch $(RELEASE_2_0_DIR)/.built; } || { tail -30 $(RELEASE_2_0_DIR)/build.log; exit 1; }
	cd $(RELEASE_2_0_RESULTS) && sha256sum -c $(abspath $(RELEASE_2_0_CHECKSUM))

# Popa-RCR-460 1.0, rebuilt from its own commit
RELEASE_460_1_0 = 7251f4f8c7f9efb61c6aacd85ffb5cf5d779020b
RELEASE_460_1_0_DIR = $(abspath build/base-460-1.0)
RELEASE_460_1_0_RESULTS = $(RELEASE_460_1_0_DIR)/build/popa_rcr_460/flow/results/ihp-sg13g2/popa_rcr_460/base
RELEASE_460_1_0_CHECKSUM = runs/base-460-1.0.sha256
base-460-1.0:
	@git cat-file -e $(RELEASE_460_1_0)^{commit} 2>/dev/null || \
	  { echo "base-460-1.0: Popa-RCR-460 1.0 (commit $(RELEASE_460_1_0)) is not in this checkout's history"; exit 1; }
	if [ "$$(cat $(RELEASE_460_1_0_DIR)/.exported 2>/dev/null)" != "$(RELEASE_460_1_0)" ]; then \
	  rm -rf $(RELEASE_460_1_0_DIR) && mkdir -p $(RELEASE_460_1_0_DIR) && git archive $(RELEASE_460_1_0) | tar -x -C $(RELEASE_460_1_0_DIR) && \
	  echo $(RELEASE_460_1_0) > $(RELEASE_460_1_0_DIR)/.exported; fi
	[ -f $(RELEASE_460_1_0_DIR)/.built ] || { $(MAKE) --no-print-directory -C $(RELEASE_460_1_0_DIR) DESIGN=popa_rcr_460 synth layout-eco \
	  > $(RELEASE_460_1_0_DIR)/build.log 2>&1 && touch $(RELEASE_460_1_0_DIR)/.built; } || { tail -30 $(RELEASE_460_1_0_DIR)/build.log; exit 1; }
	cd $(RELEASE_460_1_0_RESULTS) && sha256sum -c $(abspath $(RELEASE_460_1_0_CHECKSUM))

# release 2.1, rebuilt from its own commit. At this commit popa_rcr's flow inputs are release 2.1's, and
# its synthesized netlist is proved equal to this one's.
RELEASE_2_1 = 4437a107438dd82c8476313977534ac8756e57ec
RELEASE_2_1_DIR = $(abspath build/base-2.1)
RELEASE_2_1_RESULTS = $(RELEASE_2_1_DIR)/build/flow_b/results/ihp-sg13g2/popa_rcr/base
RELEASE_2_1_CHECKSUM = runs/base-2.1.sha256
base-2.1:
	@git cat-file -e $(RELEASE_2_1)^{commit} 2>/dev/null || \
	  { echo "base-2.1: release 2.1 (commit $(RELEASE_2_1)) is not in this checkout's history"; exit 1; }
	if [ "$$(cat $(RELEASE_2_1_DIR)/.exported 2>/dev/null)" != "$(RELEASE_2_1)" ]; then \
	  rm -rf $(RELEASE_2_1_DIR) && mkdir -p $(RELEASE_2_1_DIR) && git archive $(RELEASE_2_1) | tar -x -C $(RELEASE_2_1_DIR) && \
	  echo $(RELEASE_2_1) > $(RELEASE_2_1_DIR)/.exported; fi
	[ -f $(RELEASE_2_1_DIR)/.built ] || { $(MAKE) --no-print-directory -C $(RELEASE_2_1_DIR) synth layout-eco > $(RELEASE_2_1_DIR)/build.log 2>&1 && \
	  touch $(RELEASE_2_1_DIR)/.built; } || { tail -30 $(RELEASE_2_1_DIR)/build.log; exit 1; }
	cd $(RELEASE_2_1_RESULTS) && sha256sum -c $(abspath $(RELEASE_2_1_CHECKSUM))

# Popa-RCR-460 1.1, rebuilt from its own commit. At this commit the derivative's flow inputs are that
# release's, and its synthesized netlist is proved equal to this one's.
RELEASE_460_1_1 = e93b2a79b705776681877e523ac60fabde3c8b67
RELEASE_460_1_1_DIR = $(abspath build/base-460-1.1)
RELEASE_460_1_1_RESULTS = $(RELEASE_460_1_1_DIR)/build/popa_rcr_460/flow/results/ihp-sg13g2/popa_rcr_460/base
RELEASE_460_1_1_CHECKSUM = runs/base-460-1.1.sha256
base-460-1.1:
	@git cat-file -e $(RELEASE_460_1_1)^{commit} 2>/dev/null || \
	  { echo "base-460-1.1: Popa-RCR-460 1.1 (commit $(RELEASE_460_1_1)) is not in this checkout's history"; exit 1; }
	if [ "$$(cat $(RELEASE_460_1_1_DIR)/.exported 2>/dev/null)" != "$(RELEASE_460_1_1)" ]; then \
	  rm -rf $(RELEASE_460_1_1_DIR) && mkdir -p $(RELEASE_460_1_1_DIR) && git archive $(RELEASE_460_1_1) | tar -x -C $(RELEASE_460_1_1_DIR) && \
	  echo $(RELEASE_460_1_1) > $(RELEASE_460_1_1_DIR)/.exported; fi
	[ -f $(RELEASE_460_1_1_DIR)/.built ] || { $(MAKE) --no-print-directory -C $(RELEASE_460_1_1_DIR) DESIGN=popa_rcr_460 synth layout-eco \
	  > $(RELEASE_460_1_1_DIR)/build.log 2>&1 && touch $(RELEASE_460_1_1_DIR)/.built; } || { tail -30 $(RELEASE_460_1_1_DIR)/build.log; exit 1; }
	cd $(RELEASE_460_1_1_RESULTS) && sha256sum -c $(abspath $(RELEASE_460_1_1_CHECKSUM))

# the layout that is handed over, from which the views and the own checks are made
FINAL_RESULTS = $(FLOW_RESULTS)

layout-synth:
	$(LAYOUT_FLOW) $(FLOW_RESULTS)/1_synth.odb

layout-floorplan: layout-synth
	$(LAYOUT_FLOW) $(LAYOUT_KEEP_NETLIST) $(FLOW_RESULTS)/2_floorplan.odb

# the stage that CI runs
layout-global-place: layout-floorplan
	$(LAYOUT_FLOW) $(LAYOUT_KEEP_NETLIST) $(FLOW_RESULTS)/3_3_place_gp.odb

layout-place: layout-global-place
	$(LAYOUT_FLOW) $(LAYOUT_KEEP_NETLIST) $(FLOW_RESULTS)/3_place.odb
	$(LAYOUT_FLOW) $(LAYOUT_KEEP_NETLIST) 3_place.odb.def

layout-cts: layout-place
	$(LAYOUT_FLOW) $(LAYOUT_KEEP_NETLIST) $(FLOW_RESULTS)/4_cts.odb

layout-route: layout-cts
	$(LAYOUT_FLOW) $(LAYOUT_KEEP_NETLIST) $(FLOW_RESULTS)/5_route.odb

layout-final: layout-route
	$(LAYOUT_FLOW) $(LAYOUT_KEEP_NETLIST) $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) layout-fill
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) layout-picture
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) layout-final-check

# fill of every layer but TopMetal2 from the merged layout into the final GDS, one process a part
# (Activ and GatPoly, then the GDS layers of Metal1 to Metal5 and TopMetal1)
FILL_DIR = $(abspath $(FLOW_WORK)/objects/fill)
FILL_PARTS = feol 8 10 30 50 67 126
FILL_PYTHON = $(or $(PYTHON_EXE),python3)
# the derivative's logic region needs bars between the routed wires as well as squares
FILL_ENV = $(if $(filter popa_rcr_460,$(DESIGN)),FILL_METAL_BARS=1,env -u FILL_METAL_BARS)
layout-fill:
	rm -rf $(FILL_DIR) && mkdir -p $(FILL_DIR)
	printf '%s\n' $(FILL_PARTS) | $(FILL_ENV) xargs -P $(words $(FILL_PARTS)) -I{} $(FILL_PYTHON) flow/fill.py part \
	  $(FLOW_RESULTS)/6_1_merged.gds $(FILL_DIR)/{}.gds RM_IHPSG13 {}
	$(FILL_PYTHON) flow/fill.py merge $(FLOW_RESULTS)/6_1_merged.gds $(FLOW_RESULTS)/6_final.gds RM_IHPSG13 \
	  $(foreach part,$(FILL_PARTS),$(FILL_DIR)/$(part).gds)

# hold and setup repair on the routed database, timed as sign-off extracts it, then the final report and GDS again
layout-eco: layout-final
	$(LAYOUT_FLOW) $(LAYOUT_KEEP_NETLIST) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_eco
	cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	$(LAYOUT_FLOW) $(LAYOUT_KEEP_NETLIST) do-6_report do-gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) layout-fill
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) layout-picture
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) layout-final-check

# decap windows, spare reach and spare wiring on the final database
layout-final-check:
	$(LAYOUT_FLOW) $(LAYOUT_KEEP_NETLIST) run RUN_SCRIPT=$(abspath flow/final_checks.tcl) RUN_LOG_NAME_STEM=final_checks \
	  FINAL_CHECK_INPUT=$(or $(FINAL_CHECK_INPUT),$(FLOW_RESULTS)/6_final.odb)

# a small picture of the routed block, drawn by OpenROAD from the final DEF; layout-place-picture draws
# the placed DEF the same way (runs/popa_rcr_100mhz-place-6.png is its picture of the grade's place-6)
PICTURE_RESULTS ?= $(FLOW_RESULTS)
PICTURE_INPUT ?= $(PICTURE_RESULTS)/6_final.def
PICTURE_OUTPUT ?= $(abspath $(FLOW_WORK)/final.png)
layout-place-picture: PICTURE_INPUT = $(abspath $(PLACED_DEF))
layout-place-picture: PICTURE_OUTPUT = $(abspath $(FLOW_WORK)/place.png)
layout-picture layout-place-picture:
	cd $(FLOW_WORK) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_INPUT) \
	  PICTURE_FILE=$(PICTURE_OUTPUT) PICTURE_RESOLUTION=4.0 \
	  TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef SC_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  ADDITIONAL_LEFS="$(foreach name,$(FLOW_SRAMS),$(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(name).lef)" \
	  openroad -no_splash -exit $(abspath flow/picture.tcl)

layout-check:
	$(LAYOUT_FLOW) $(LAYOUT_KEEP_NETLIST) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	  CHECK_INPUT=$(or $(CHECK_INPUT),$(FLOW_RESULTS)/3_place.odb)

layout-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# hand-off views of the handed-over layout, each timing view in a session of its own with one corner loaded
# the logs stay beside the views (VIEWS_LOG_DIR), so that the layout's run folder is only read
VIEW_CORNERS = slow typ fast
VIEW_MODES = func mbist shift
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEW_LIBS_slow = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach name,$(FLOW_SRAMS),$(PLATFORM_LIB)/$(name)_slow_1p08V_125C.lib)
VIEW_LIBS_typ = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach name,$(FLOW_SRAMS),$(PLATFORM_LIB)/$(name)_typ_1p20V_25C.lib)
VIEW_LIBS_fast = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach name,$(FLOW_SRAMS),$(PLATFORM_LIB)/$(name)_fast_1p32V_m55C.lib)

# each level's constraints by mode, as its sign-off configuration names them
MODE_SDC_PREFIX_popa_rcr_100mhz = popa_rcr_100mhz_
mode_sdc = $(abspath constraints/$(MODE_SDC_PREFIX_$(DESIGN))$(1).sdc)

views:
	test -f $(FINAL_RESULTS)/6_final.odb && test -f $(FINAL_RESULTS)/6_final.gds
	rm -rf $(VIEWS_DIR) $(VIEWS_LOG_DIR) && mkdir -p $(VIEWS_DIR)/work $(VIEWS_LOG_DIR)
	$(foreach corner,$(VIEW_CORNERS),$(LAYOUT_FLOW) $(LAYOUT_KEEP_NETLIST) run RUN_SCRIPT=$(abspath flow/views.tcl) \
	  LOG_DIR=$(VIEWS_LOG_DIR) RUN_LOG_NAME_STEM=views_$(corner) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$(corner) VIEW_MAIN_CORNER=typ \
	  VIEW_LIB_FILES="$(VIEW_LIBS_$(corner))" VIEW_DATABASE=$(FINAL_RESULTS)/6_final.odb \
	  VIEW_SDC=$(call mode_sdc,func) || exit 1; \
	  $(LAYOUT_FLOW) $(LAYOUT_KEEP_NETLIST) run RUN_SCRIPT=$(abspath flow/views_arrival.tcl) \
	  LOG_DIR=$(VIEWS_LOG_DIR) RUN_LOG_NAME_STEM=views_arrival_$(corner) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$(corner) \
	  VIEW_LIB_FILES="$(VIEW_LIBS_$(corner))" VIEW_DATABASE=$(FINAL_RESULTS)/6_final.odb || exit 1;)
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	$(foreach mode,$(VIEW_MODES),$(LAYOUT_FLOW) $(LAYOUT_KEEP_NETLIST) run RUN_SCRIPT=$(abspath flow/views_sdc.tcl) \
	  LOG_DIR=$(VIEWS_LOG_DIR) RUN_LOG_NAME_STEM=views_sdc_$(mode) VIEW_MODE=$(mode) VIEW_LIB_FILES="$(VIEW_LIBS_typ)" \
	  VIEW_DATABASE=$(FINAL_RESULTS)/6_final.odb VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN)_typ.spef \
	  VIEW_SDC=$(call mode_sdc,$(mode)) VIEW_SDC_OUTPUT=$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc || exit 1;)
	rm -rf $(VIEWS_DIR)/work
	ls -l $(VIEWS_DIR)
