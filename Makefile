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
	@echo "  make place            bit-slice registers, global and detailed placement, $(BUILD_DIR)/placed.odb"
	@echo "  make checks           flow, floorplan and bit-slice checks on the placement"
	@echo "  make cts              clock trunk and tree, then repair (PRC_CTS_REPAIR=0: tree only)"
	@echo "  make clock-report     insertion delay, skew and port-register spread of the tree"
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

# Clock tree figures
.PHONY: clock-report
clock-report: cts
	DATABASE=$(RESULTS)/4_cts.odb SDC=flow/constraints/prc_func.sdc $(OPENROAD) flow/scripts/clock_report.tcl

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
.PHONY: ci test-model test-unit signoff-function signoff-early
ci: test-model test-unit signoff-function checks signoff-early

test-model:
	python3 -m pytest -q tests

test-unit:
	python3 tests/unit/run.py

signoff-function:
	signoff run signoff/prc.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: $(BUILD_DIR)/placed.odb
	signoff run signoff/prc.toml --early $(BUILD_DIR)/placed.odb --out build/signoff/early
