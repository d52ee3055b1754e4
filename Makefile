FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

CONFIG := signoff/karpathos_corr.toml
FLOW_WORK := $(CURDIR)/build/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/karpathos_corr/base
CHECKS := build/checks
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)
OPENROAD := openroad -exit -no_splash -no_init

METRIC_PHONY := metric-utilization metric-clocks metric-hold metric-scan metric-reset metric-power
.PHONY: $(METRIC_PHONY) synth floorplan global-place place cts route final eco images clock-report views metrics bench mutants early timing-placed check-placed check-placed-fails \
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

# The timing ECO runs on the routed database ahead of fill (flow/eco.tcl), so it is repeated by taking
# away everything from fill on.
eco: $(RESULTS)/5_2_route.odb
	rm -f $(RESULTS)/5_3_fillcell.odb $(RESULTS)/6_*
	$(ORFS) PRE_FILLCELL_TCL=$(CURDIR)/flow/eco.tcl finish

# LAYOUT PICTURES
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
IMAGE_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

images: runs/placed.png runs/final.png

runs/placed.png: $(RESULTS)/3_place.odb flow/layout_image.py
	@mkdir -p $(FLOW_WORK)/images
	echo "read_db $(RESULTS)/3_place.odb; write_def $(FLOW_WORK)/images/3_place.def" | $(OPENROAD) > $(FLOW_WORK)/images/def.log
	klayout -zz -rd input=$(FLOW_WORK)/images/3_place.def -rd lefs="$(IMAGE_LEFS)" -rd output=$@ -r flow/layout_image.py

runs/final.png: $(RESULTS)/6_final.gds flow/layout_image.py
	klayout -zz -rd input=$(RESULTS)/6_final.gds -rd output=$@ -r flow/layout_image.py

# CLOCK TREE FIGURES
# Insertion delay, skew and the achieved SRAM clock offsets at each corner, from the final layout with
# the flow's extracted parasitics. The slow corner also writes the schedule with its achieved column.
clock-report: $(RESULTS)/6_final.odb
	@mkdir -p build/metrics
	for corner in slow fast; do \
	  METRICS_ODB=$(RESULTS)/6_final.odb METRICS_SPEF=$(RESULTS)/6_final.spef METRICS_CORNER=$$corner $(OPENROAD) scripts/metrics/clock_report.tcl \
	    > build/metrics/clock_report.$$corner.log 2>&1; \
	  grep -v '^\[WARNING' build/metrics/clock_report.$$corner.log; \
	done

# HAND-OFF VIEWS
VIEWS := build/views
STD_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist

views: $(RESULTS)/6_final.odb
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' constraints/func.sdc > $(VIEWS)/func_views.sdc
	VIEW_LIBS="$(STD_LIB)_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib" VIEW_CORNER=slow \
	  VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SPEF=$(RESULTS)/6_final.spef VIEW_SDC=$(VIEWS)/func_views.sdc \
	  VIEW_LIB=$(VIEWS)/karpathos_corr_slow_1p08V_125C.lib VIEW_LEF=$(VIEWS)/karpathos_corr.lef \
	  $(OPENROAD) flow/views.tcl > $(VIEWS)/views_slow.log 2>&1
	VIEW_LIBS="$(STD_LIB)_typ_1p20V_25C.lib $(SRAM_LIB)_typ_1p20V_25C.lib" \
	  VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SPEF=$(RESULTS)/6_final.spef VIEW_SDC=$(VIEWS)/func_views.sdc \
	  VIEW_LIB=$(VIEWS)/karpathos_corr_typ_1p20V_25C.lib $(OPENROAD) flow/views.tcl > $(VIEWS)/views_typ.log 2>&1
	VIEW_LIBS="$(STD_LIB)_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib" \
	  VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SPEF=$(RESULTS)/6_final.spef VIEW_SDC=$(VIEWS)/func_views.sdc \
	  VIEW_LIB=$(VIEWS)/karpathos_corr_fast_1p32V_m40C.lib $(OPENROAD) flow/views.tcl > $(VIEWS)/views_fast.log 2>&1
	cp $(RESULTS)/6_final.gds $(VIEWS)/karpathos_corr.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/karpathos_corr.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/karpathos_corr.spef
	cp constraints/func.sdc constraints/shift.sdc constraints/skew_schedule.csv $(VIEWS)/
	ls -l $(VIEWS)

# PROJECT MEASUREMENTS
# Each runs on the final layout and fails on a miss; all run, and the misses are listed at the end.
METRICS := build/metrics
METRIC_STEPS := metric-utilization metric-clocks metric-hold metric-scan metric-reset metric-power

metric-utilization: $(RESULTS)/2_1_floorplan.odb
	@mkdir -p $(METRICS)
	METRICS_ODB=$(RESULTS)/2_1_floorplan.odb $(OPENROAD) scripts/metrics/utilization.tcl > $(METRICS)/utilization.log 2>&1; \
	  status=$$?; grep -v '^\[' $(METRICS)/utilization.log | tail -5; exit $$status

metric-clocks: $(RESULTS)/6_final.odb
	@mkdir -p $(METRICS)
	METRICS_ODB=$(RESULTS)/6_final.odb METRICS_SPEF=$(RESULTS)/6_final.spef METRICS_CORNER=slow \
	  METRICS_SCHEDULE_OUT=$(METRICS)/skew_schedule.csv $(OPENROAD) scripts/metrics/clock_report.tcl > $(METRICS)/clocks_slow.log 2>&1; \
	  status=$$?; grep -v '^\[' $(METRICS)/clocks_slow.log | tail -40; exit $$status

metric-hold: $(RESULTS)/6_final.odb
	@mkdir -p $(METRICS)
	METRICS_ODB=$(RESULTS)/6_final.odb $(OPENROAD) scripts/metrics/hold_buffers.tcl > $(METRICS)/hold.log 2>&1; \
	  status=$$?; grep -v '^\[' $(METRICS)/hold.log | tail -5; exit $$status

metric-scan: $(RESULTS)/6_final.v
	@mkdir -p $(METRICS)
	scripts/metrics/scan_shift $(RESULTS)/6_final.v --chains $(FLOW_WORK)/reports/ihp-sg13g2/karpathos_corr/base/scan_chains.txt \
	  > $(METRICS)/scan.log 2>&1; status=$$?; tail -15 $(METRICS)/scan.log; exit $$status

metric-reset: $(RESULTS)/6_final.v
	@mkdir -p $(METRICS)
	scripts/metrics/reset_xcheck --rtl --netlist $(RESULTS)/1_2_yosys.v --netlist $(RESULTS)/6_final.v \
	  > $(METRICS)/reset.log 2>&1; status=$$?; tail -8 $(METRICS)/reset.log; exit $$status

metric-power: $(RESULTS)/6_final.v
	@mkdir -p $(METRICS)
	scripts/metrics/power_ratio $(RESULTS)/6_final.v --spef $(RESULTS)/6_final.spef > $(METRICS)/power.log 2>&1; \
	  status=$$?; tail -8 $(METRICS)/power.log; exit $$status

metrics:
	@failed=""; \
	for step in $(METRIC_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "Measurements missed:$$failed"; exit 1; fi; \
	echo "Measurements met: $(METRIC_STEPS)"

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

# The whole sign-off: the flow to GDS with its ECO, the views, the command and the project's measurements
signoff:
	$(MAKE) final
	$(MAKE) eco
	$(MAKE) views
	signoff run $(CONFIG) --out build/signoff/full; status=$$?; \
	$(MAKE) metrics || status=1; exit $$status

clean:
	rm -rf $(FLOW_WORK) $(CHECKS) build/signoff
