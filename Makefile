# Kimball-PRC build targets

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD_DIR ?= build/prc

WORK_HOME := $(abspath $(BUILD_DIR))
RESULTS := $(WORK_HOME)/results/asap7/prc/base
OPENROAD := FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# full list goes on the flow's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: help
help:
	@echo "Flow (results under $(BUILD_DIR)):"
	@echo "  make synth            Yosys netlist, $(BUILD_DIR)/synth.v"
	@echo "  make floorplan        outline, pins, SRAMs, scan swap and power grid"
	@echo "  make place            bit-slice registers, global and detailed placement, setup repair, $(BUILD_DIR)/placed.odb"
	@echo "  make checks           flow, floorplan and bit-slice checks on the placement"
	@echo "  make cts              clock trunk and tree, then repair (PRC_CTS_REPAIR=0: tree only)"
	@echo "  make clock-report     insertion delay, skew and port-register spread of the tree at SS and FF"
	@echo "  make grt, route       global routing with hold repair, then fill and detailed routing"
	@echo "  make grt-place        global routing of the placement alone, to judge a placement change"
	@echo "  make route-resume     detailed routing on from the last iteration's snapshot"
	@echo "  make route-step       the router's schedule on from the last snapshot, row by row"
	@echo "  make ndr-mend         clock trunk rule at minimum widths on a snapshot (PRC_MEND_SNAPSHOT)"
	@echo "  make finish           final database, report and GDS"
	@echo "  make eco              one scripted ECO round on the routed database (variant eco)"
	@echo "  make views            GDS, LEF, Liberty and SPEF at SS and FF, netlists, SDC per mode"
	@echo "  make view-files       the views alone from VIEW_DB (VIEW_PARASITICS=placement if not routed)"
	@echo "  make signoff          everything to the views, the whole sign-off run and own checks"
	@echo "  make own-checks DB=x  scan flush, SLVT share, bands, bit-slice slots, clock tree and static drop"
	@echo "  make layout-image     picture of the placement, $(BUILD_DIR)/placed.png"
	@echo "  make clean-flow       remove $(BUILD_DIR)"
	@echo "Settings: NUM_CORES=$(NUM_CORES) BUILD_DIR=$(BUILD_DIR)"

# Stages
# Each stage keeps its database under $(RESULTS), and the stock rules restart
# from the first stage whose inputs changed.
.PHONY: synth floorplan place cts
synth: $(BUILD_DIR)/synth.v
floorplan:
	$(ORFS) floorplan
place: $(BUILD_DIR)/placed.odb
cts:
	$(ORFS) cts

$(BUILD_DIR)/synth.v: FORCE
	$(ORFS) synth
	cp -p $(RESULTS)/1_2_yosys.v $@

$(BUILD_DIR)/placed.odb: FORCE
	$(ORFS) place
	cp -p $(RESULTS)/3_place.odb $@

# Checks on the placement
.PHONY: checks check-flow check-floorplan check-bitslice
checks: check-flow check-floorplan check-bitslice

check-flow: $(BUILD_DIR)/placed.odb
	for mode in func shift; do \
	  DATABASE=$(BUILD_DIR)/placed.odb SDC=flow/constraints/prc_$$mode.sdc MODE=$$mode \
	    $(OPENROAD) flow/scripts/check_flow.tcl || exit 1; \
	done

check-floorplan: $(BUILD_DIR)/placed.odb
	DATABASE=$(BUILD_DIR)/placed.odb CONFIG=flow/config.mk $(OPENROAD) flow/scripts/check_floorplan.tcl

check-bitslice: $(BUILD_DIR)/placed.odb
	openroad -no_init -python -exit flow/scripts/check_bitslice.py $(BUILD_DIR)/placed.odb $(RESULTS)/bitslice_slots.tsv

# Each placement check once on a broken copy of its input
.PHONY: check-negative
check-negative: $(BUILD_DIR)/placed.odb
	FLOW_HOME=$(FLOW_HOME) python3 tests/negative/placed.py $(BUILD_DIR)/placed.odb $(RESULTS)/bitslice_slots.tsv \
	  --work $(BUILD_DIR)/negative --threads 3 --slvt-limit $(SLVT_LIMIT)

# Clock tree figures
.PHONY: clock-report
clock-report: cts
	$(MAKE) --no-print-directory check-clock DB=$(RESULTS)/4_cts.odb CHECK_THREADS=$(NUM_CORES)

.PHONY: layout-image
layout-image: $(BUILD_DIR)/placed.odb
	openroad -no_init -python -exit flow/scripts/layout_image.py $(BUILD_DIR)/placed.odb $(BUILD_DIR)/placed.ppm
	convert $(BUILD_DIR)/placed.ppm $(BUILD_DIR)/placed.png

.PHONY: clean-flow
clean-flow:
	rm -rf $(WORK_HOME)

.PHONY: FORCE
FORCE:

# Tests
.PHONY: ci test-model test-unit test-xprop signoff-function signoff-early
ci: test-model test-unit test-xprop signoff-function checks check-negative signoff-early

test-model:
	python3 -m pytest -q tests

test-unit:
	python3 tests/unit/run.py

# Four-state run of the elaborated RTL: no control output unknown after reset
test-xprop:
	python3 tests/xprop/run.py

signoff-function:
	signoff run signoff/prc.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: $(BUILD_DIR)/placed.odb
	signoff run signoff/prc.toml --early $(BUILD_DIR)/placed.odb --out build/signoff/early

# Own checks on the later stages
include flow/checks.mk

# Routing and finishing
# HANDOFF names the variant whose database the views are built from: base,
# or eco after the ECO round.
HANDOFF ?= base
HANDOFF_RESULTS := $(WORK_HOME)/results/asap7/prc/$(HANDOFF)
ECO_RESULTS := $(WORK_HOME)/results/asap7/prc/eco
VIEWS_DIR := $(abspath $(BUILD_DIR))/views

.PHONY: grt grt-place route route-resume route-step ndr-mend finish gds eco views view-files signoff
grt:
	$(ORFS) grt
# Global routing of the placement alone, overflow reported in place_congestion*.rpt (apart from the stage reports that route.tcl reads)
grt-place: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/grt_place.tcl RUN_LOG_NAME_STEM=5_0_grt_place
route:
	$(ORFS) route
route-resume:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume
# The clock trunk rule at the layers' minimum widths on a snapshot (PRC_MEND_SNAPSHOT),
# for databases whose tree was built with the earlier double width
ndr-mend:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ndr_mend.tcl RUN_LOG_NAME_STEM=5_2_ndr_mend
# Rows of the router's schedule from the last snapshot on, in a time budget (PRC_STEP_MINUTES)
route-step:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_step.tcl RUN_LOG_NAME_STEM=5_2_route_step_$(shell date +%Y%m%d%H%M%S)
finish:
	$(ORFS) finish
gds: finish

# ECO round on the routed block, written as the fill stage of the eco variant
eco: finish
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb flow/scripts/eco.tcl flow/scripts/route.tcl
	$(ORFS) FLOW_VARIANT=eco PRC_ECO_SOURCE=$(RESULTS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Hand-off views, each corner in a session with its libraries alone
# VIEW_DB and VIEW_GDS name the database; VIEW_PARASITICS=placement takes
# placement estimates for a database that is not routed.
VIEW_DB ?= $(HANDOFF_RESULTS)/6_final.odb
VIEW_GDS ?= $(HANDOFF_RESULTS)/6_final.gds
VIEW_PARASITICS ?= extract

views: $(if $(filter eco,$(HANDOFF)),eco,finish)
	$(MAKE) --no-print-directory view-files

VIEW_RUN = $(ORFS) FLOW_VARIANT=$(HANDOFF) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl \
	PRC_VIEW_DB=$(abspath $(VIEW_DB)) PRC_VIEW_DIR=$(VIEWS_DIR) PRC_VIEW_PARASITICS=$(VIEW_PARASITICS)
VIEW_FILES := prc.gds prc.lef prc_ss.lib prc_ff.lib prc.v prc_physical.v prc_ss.spef prc_ff.spef \
	prc_func.sdc prc_shift.sdc
view-files: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

VIEW_SS := prc_ss.lib prc_ss.spef prc.lef prc.v prc_physical.v
$(addprefix $(VIEWS_DIR)/,$(VIEW_SS)) &: $(VIEW_DB) flow/scripts/views.tcl flow/constraints/prc_func.sdc
	$(VIEW_RUN) CORNERS=slow PRC_VIEW_CORNER=ss PRC_VIEW_MODE=func \
	  PRC_VIEW_KIND="spef lib lef netlist" RUN_LOG_NAME_STEM=7_views_ss

$(VIEWS_DIR)/prc_ff.lib $(VIEWS_DIR)/prc_ff.spef &: $(VIEW_DB) flow/scripts/views.tcl flow/constraints/prc_func.sdc
	$(VIEW_RUN) CORNERS=fast PRC_VIEW_CORNER=ff PRC_VIEW_MODE=func \
	  PRC_VIEW_KIND="spef lib" RUN_LOG_NAME_STEM=7_views_ff

# Each mode's constraints, read on the slow corner's parasitics
$(VIEWS_DIR)/prc_%.sdc: $(VIEW_DB) $(VIEWS_DIR)/prc_ss.spef flow/scripts/views.tcl flow/constraints/prc_%.sdc
	$(VIEW_RUN) CORNERS=slow PRC_VIEW_CORNER=ss PRC_VIEW_MODE=$* PRC_VIEW_KIND=sdc \
	  PRC_VIEW_SPEF=$(VIEWS_DIR)/prc_ss.spef RUN_LOG_NAME_STEM=7_views_$*

# The flow's GDS merge leaves the SRAM cells empty, as the kit supplies them
# (abstracts alone, GDS_ALLOW_EMPTY), and fails on any other empty cell.
$(VIEWS_DIR)/prc.gds: $(VIEW_GDS)
	mkdir -p $(VIEWS_DIR)
	cp -p $< $@

# Sign-off
# The netlist, the whole flow to GDS and the views are built first, with the
# ECO round when HANDOFF is eco; [files] in signoff/prc.toml must name the
# same variant. The project's own checks of the routed design join
# SIGNOFF_CHECKS (flow/checks.mk) and run whatever the sign-off run's verdict.
SIGNOFF_CHECKS ?=
signoff: synth views
	status=0; \
	signoff run signoff/prc.toml --out build/signoff/full || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status
