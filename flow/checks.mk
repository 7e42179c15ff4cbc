# Own checks on any placed, clock-tree or routed database: make own-checks DB=...

# The slots are written at placement, so a database of a later variant (the
# ECO round) is held to those of the base placement.
DB ?= $(or $(HANDOFF_RESULTS),$(RESULTS))/6_final.odb
SLOTS ?= $(firstword $(wildcard $(dir $(DB))bitslice_slots.tsv) $(RESULTS)/bitslice_slots.tsv)
SLVT_LIMIT ?= 25
CHECK_THREADS ?= 2
SCAN_WORK ?= $(BUILD_DIR)/scan/$(notdir $(patsubst %/,%,$(dir $(abspath $(DB)))))-$(basename $(notdir $(DB)))
SIGNOFF_CHECKS += own-checks
CHECK_OPENROAD := FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
NEED_DB = test -f "$(DB)" || { echo "FAIL: no database $(DB)"; exit 1; }

.PHONY: own-checks check-scan check-vt check-floorplan-db check-bitslice-db
own-checks:
	@failed=""; \
	for check in check-scan check-vt check-floorplan-db check-bitslice-db; do \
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
