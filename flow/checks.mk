# Own checks on any placed, clock-tree or routed database: make own-checks DB=...

# The slots are written at placement, so a database of a later variant (the
# ECO round) is held to those of the base placement.
DB ?= $(or $(HANDOFF_RESULTS),$(RESULTS))/6_final.odb
SLOTS ?= $(firstword $(wildcard $(dir $(DB))bitslice_slots.tsv) $(RESULTS)/bitslice_slots.tsv)
SLVT_LIMIT ?= 25
CHECK_THREADS ?= 2
SCAN_WORK ?= $(BUILD_DIR)/scan/$(notdir $(patsubst %/,%,$(dir $(abspath $(DB)))))-$(basename $(notdir $(DB)))
SIGNOFF_CHECKS += own-checks check-negative-routed
CHECK_OPENROAD := FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
NEED_DB = test -f "$(DB)" || { echo "FAIL: no database $(DB)"; exit 1; }

.PHONY: own-checks check-scan check-vt check-floorplan-db check-bitslice-db check-clock check-ir check-negative-routed
own-checks:
	@failed=""; \
	for check in check-scan check-vt check-floorplan-db check-bitslice-db check-clock check-ir; do \
	  $(MAKE) --no-print-directory $$check DB="$(DB)" || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks on $(DB): FAIL in$$failed"; exit 1; fi; \
	echo "own-checks on $(DB): PASS"

# Shift through every chain of the netlist written from DB
check-scan:
	@$(NEED_DB)
	python3 tests/scan/flush.py "$(DB)" --work "$(SCAN_WORK)" --threads $(CHECK_THREADS)

check-vt:
	@$(NEED_DB)
	DATABASE="$(DB)" SLVT_LIMIT=$(SLVT_LIMIT) $(CHECK_OPENROAD) flow/scripts/check_vt.tcl

check-floorplan-db:
	@$(NEED_DB)
	DATABASE="$(DB)" CONFIG=flow/config.mk $(CHECK_OPENROAD) flow/scripts/check_floorplan.tcl

check-bitslice-db:
	@$(NEED_DB)
	openroad -no_init -python -exit flow/scripts/check_bitslice.py "$(DB)" "$(SLOTS)"

# Clock tree at SS and FF, on the SPEF beside the database or given. A routed
# database without one fails; a tree database takes placement estimates.
CLOCK_SPEF ?= $(wildcard $(basename $(DB)).spef)
CLOCK_SDC ?= flow/constraints/prc_func.sdc
check-clock:
	@$(NEED_DB)
	status=0; for corner in slow fast; do \
	  DATABASE="$(DB)" SDC="$(CLOCK_SDC)" CORNER=$$corner SPEF="$(CLOCK_SPEF)" \
	    $(CHECK_OPENROAD) flow/scripts/clock_report.tcl || status=1; \
	done; exit $$status

# Static drop per rail at TT, vectorless at 0.2 toggles a cycle; sign-off's
# own figure takes the workload's activity
IR_ACTIVITY ?= global=0.2
IR_SPEF ?= $(wildcard $(basename $(DB)).spef)
check-ir:
	@$(NEED_DB)
	DATABASE="$(DB)" SDC=flow/constraints/prc_func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  ACTIVITY=$(IR_ACTIVITY) $(if $(IR_SPEF),SPEF=$(IR_SPEF)) OUTPUT=$(BUILD_DIR)/ir \
	  $(CHECK_OPENROAD) flow/scripts/check_ir.tcl

# Scan flush, four-state reset run, clock report and static drop, each once
# on a broken input
check-negative-routed:
	@$(NEED_DB)
	python3 tests/negative/routed.py "$(DB)" $(if $(CLOCK_SPEF),--spef "$(CLOCK_SPEF)") \
	  --work "$(BUILD_DIR)/negative/routed" --threads 3
