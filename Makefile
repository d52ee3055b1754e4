FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

CONFIG := signoff/karpathos_corr.toml
FLOW_WORK := $(CURDIR)/build/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/karpathos_corr/base
CHECKS := build/checks
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)
OPENROAD := openroad -exit -no_splash -no_init

.PHONY: synth floorplan global-place place cts route final bench mutants early timing-placed check-placed check-placed-fails \
	check-floorplan check-floorplan-fails ci signoff clean

# FLOW STAGES
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) 3_3_place_gp

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# CHECKS
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Mutants and coverage repeat the bench many times, so they get their own folder
mutants:
	signoff run $(CONFIG) --only mutants,coverage --out build/signoff/mutants

early: $(RESULTS)/3_place.odb
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb

check-placed: $(RESULTS)/3_place.odb
	@mkdir -p $(CHECKS)
	for sdc in flow/flow.sdc constraints/func.sdc constraints/shift.sdc; do \
	  PROJECT_DIR=$(CURDIR) PLACED_ODB=$(RESULTS)/3_place.odb CHECK_SDC=$$sdc REPORT_DIR=$(CHECKS) \
	    $(OPENROAD) scripts/check_placed.tcl > $(CHECKS)/check_placed.$$(basename $$sdc .sdc).log 2>&1 \
	    || { grep -v '^\[INFO' $(CHECKS)/check_placed.$$(basename $$sdc .sdc).log | tail -40; exit 1; }; \
	  tail -1 $(CHECKS)/check_placed.$$(basename $$sdc .sdc).log; \
	done

timing-placed: $(RESULTS)/3_place.odb
	@mkdir -p $(CHECKS)
	for sdc in constraints/func.sdc constraints/shift.sdc; do \
	  PROJECT_DIR=$(CURDIR) PLACED_ODB=$(RESULTS)/3_place.odb CHECK_SDC=$$sdc \
	    REPORT_FILE=$(CHECKS)/timing_placed.$$(basename $$sdc .sdc).txt $(OPENROAD) scripts/report_timing.tcl || exit 1; \
	done

# The placement check must reject a broken copy and constraints that leave registers unconstrained.
check-placed-fails: $(RESULTS)/3_place.odb
	@mkdir -p $(CHECKS)/bad
	PLACED_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(CHECKS)/placed_bad.odb $(OPENROAD) tests/cases/placed_bad.tcl
	! PLACED_ODB=$(CHECKS)/placed_bad.odb CHECK_SDC=tests/cases/placed_bad.sdc REPORT_DIR=$(CHECKS)/bad \
	  $(OPENROAD) scripts/check_placed.tcl > $(CHECKS)/placed_bad.log 2>&1
	grep -q "port 'u_missing' not found\|pin 'u_missing/D' not found" $(CHECKS)/placed_bad.log
	grep -q 'unconstrained endpoints, such as' $(CHECKS)/placed_bad.log
	grep -q 'overlaps' $(CHECKS)/placed_bad.log
	grep -q 'has no supply net' $(CHECKS)/placed_bad.log
	@echo "check_placed rejects the broken copy, as it must"

check-floorplan: $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb
	scripts/check_floorplan $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb

# The floorplan check must reject a broken copy of the placed design.
check-floorplan-fails: $(RESULTS)/3_place.odb
	@mkdir -p $(CHECKS)
	PLACED_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(CHECKS)/floorplan_bad.odb $(OPENROAD) tests/cases/floorplan_bad.tcl
	! scripts/check_floorplan $(RESULTS)/2_floorplan.odb $(CHECKS)/floorplan_bad.odb > $(CHECKS)/floorplan_bad.log 2>&1
	grep -q 'bank 0 is R0, not MX' $(CHECKS)/floorplan_bad.log
	grep -q 'port s_axis_tvalid on the north side, not west' $(CHECKS)/floorplan_bad.log
	grep -q 'chain 8 runs on clk_ring clk_core, not clk_ring alone' $(CHECKS)/floorplan_bad.log
	@echo "check_floorplan rejects the broken copy, as it must"

$(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb:
	$(ORFS) place

# Every step runs, and the failed ones are listed at the end.
CI_STEPS := bench mutants place check-placed check-placed-fails early check-floorplan check-floorplan-fails
ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "CI failed:$$failed"; exit 1; fi; \
	echo "CI passed: $(CI_STEPS)"

signoff:
	$(MAKE) final
	signoff run $(CONFIG)

clean:
	rm -rf $(FLOW_WORK) $(CHECKS) build/signoff
