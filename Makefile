FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

CONFIG := signoff/karpathos_corr.toml
FLOW_WORK := $(CURDIR)/build/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/karpathos_corr/base
CHECKS := build/checks
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)
OPENROAD := openroad -exit -no_splash -no_init

# The release is built from the RTL by the flow in flow/, with its timing ECO on the routed database, and
# its hand-off views, pictures and measurements come from that database.
FINAL := $(RESULTS)

# Release 1.2, rebuilt from its own sources, is the database that the spare-cell and rehearsal checks run
# on, and the base of release 1.3. Release 1.3, rebuilt from its own commit, gives the footprint that
# this release keeps.
BASE_REV := 5e05517
BASE := build/release-1.2
BASE_RESULTS := $(BASE)/results
RELEASE_13_REV := 3c0fad3
RELEASE_13 := build/release-1.3
RELEASE_13_RESULTS := $(RELEASE_13)/results

METRIC_PHONY := metric-utilization metric-clocks metric-hold metric-scan metric-reset metric-power metric-spares
.PHONY: $(METRIC_PHONY) fill-timing fill-timing-fails check-rebuild check-fill check-spares-stops check-eco-stops gatesim-extra gatesim-extra-fails gatesim-kit metric-power-timed backpressure-fails status-fails timing-classes base release-1.3 check-footprint-fails check-spares-used-fails synth floorplan global-place place cts route final eco images clock-report views check-views compare-views compare-views-fails check-liberty check-liberty-fails reset-race metrics bench lockstep latency-plant equiv-units mutants early timing-placed check-placed check-placed-fails check-spares-fails spare-list metric-spares rehearsal \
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

# The timing ECO runs on the routed database ahead of the filler cells (flow/eco.tcl), each closing round
# in a session of its own (flow/eco_round.tcl), and its closing rounds put the metal fill into the database
# (flow/metal_fill.tcl). The filler cells then go into its result (flow/fillcell.tcl), and the flow finishes
# from there. It is repeated by taking away everything from the ECO on. The steps are named one by one
# because the finish target would start again from synthesis whenever a source is newer than the results. The layer map is written again, since
# it finds the LEFs relative to the work folder and a copied folder would stream a GDS without them. The
# front-end fill goes into the streamed GDS (flow/front_fill.py), which is written without time stamps.
ECO_OBJECTS := $(FLOW_WORK)/objects/ihp-sg13g2/karpathos_corr/base

eco: $(RESULTS)/5_2_route.odb
	rm -f $(RESULTS)/5_eco*.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb $(RESULTS)/6_* \
	  $(ECO_OBJECTS)/eco_round_next.txt $(ECO_OBJECTS)/klayout.lyt $(ECO_OBJECTS)/klayout_tech.lef
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco run
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/fillcell.tcl RUN_LOG_NAME_STEM=5_3_fillcell run
	$(ORFS) do-5_route do-5_route.sdc do-finish do-gds
	klayout -b -rd input=$(RESULTS)/6_1_merged.gds -rd output=$(RESULTS)/6_final.gds -r flow/front_fill.py \
	  > $(FLOW_WORK)/logs/ihp-sg13g2/karpathos_corr/base/6_front_fill.log 2>&1 \
	  || { cat $(FLOW_WORK)/logs/ihp-sg13g2/karpathos_corr/base/6_front_fill.log; exit 1; }
	cat $(FLOW_WORK)/logs/ihp-sg13g2/karpathos_corr/base/6_front_fill.log

# CLEAN REBUILD
# The final database and the filled GDS against the checksums of the release's own run (eco/release-2.2.md5,
# written by md5sum in that run's results folder).
check-rebuild: $(FINAL)/6_final.odb $(FINAL)/6_final.gds
	cd $(FINAL) && md5sum -c $(CURDIR)/eco/release-2.2.md5

# FILL
# The band along the outline and TopMetal2 on the filled GDS, then a copy with a Metal2 fill shape inside the
# band and a TopMetal2 shape, which must fail.
check-fill: $(FINAL)/6_final.gds
	@mkdir -p $(CHECKS)/fill
	klayout -b -rd gds=$(FINAL)/6_final.gds -r scripts/check_fill.py
	klayout -b -rd gds=$(FINAL)/6_final.gds -rd output=$(CHECKS)/fill/planted.gds -r tests/cases/fill_planted.py
	! klayout -b -rd gds=$(CHECKS)/fill/planted.gds -r scripts/check_fill.py > $(CHECKS)/fill/planted.log 2>&1
	grep -q 'FAIL Metal2 .* nearest   0.200 um' $(CHECKS)/fill/planted.log
	grep -q 'FAIL TopMetal2 1 shapes' $(CHECKS)/fill/planted.log
	@echo "check_fill rejects the copy with a fill shape in the band and a TopMetal2 shape, as it must"

# TIMING WITH THE FILL
# Sign-off's extraction does not see the fill shapes of the database, so the fill is extracted here on a
# ground net, and on the clock nets alone for hold and skew, and every endpoint of the final layout is timed
# in both modes at every corner. It must fail on clock-pin slew on a copy with fill packed around one leaf
# clock net.
FILL_TIMING := build/fill_timing
fill-timing: $(FINAL)/6_final.odb $(FINAL)/6_final.v
	@mkdir -p $(FILL_TIMING)
	scripts/fill_timing $(FINAL)/6_final.odb --netlist $(FINAL)/6_final.v --work $(FILL_TIMING) --jobs 4 \
	  > $(FILL_TIMING)/fill_timing.log 2>&1; status=$$?; sed -n '/^figure/,$$p' $(FILL_TIMING)/fill_timing.log; exit $$status

# The packed net is the one of the slowest clock pin, unless PACKED_NET names another.
PACKED_NET ?=
fill-timing-fails: $(FINAL)/6_final.odb $(FINAL)/6_final.spef
	@mkdir -p $(FILL_TIMING)/packed
	PACKED_FROM=$(FINAL)/6_final.odb PACKED_TO=$(FILL_TIMING)/packed/6_final.odb PACKED_NET='$(PACKED_NET)' \
	  PACKED_SPEF=$(FINAL)/6_final.spef PACKED_SDC=constraints/func.sdc $(OPENROAD) tests/cases/fill_packed.tcl
	! scripts/fill_timing $(FILL_TIMING)/packed/6_final.odb --work $(FILL_TIMING)/packed --without-power > $(FILL_TIMING)/packed.log 2>&1
	grep '^FAIL clock-pin slew' $(FILL_TIMING)/packed.log
	@echo "the fill timing fails on the copy with fill packed around one leaf clock net, as it must"

# The flow's stops. The spare step on the global placement with no cluster allowed for coverage, and the
# ECO's closing round on the final database with a slew target of 50 ps and no round left, must each stop.
FLOW_SETTING = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
check-spares-stops: $(RESULTS)/3_3_place_gp.odb
	@mkdir -p $(CHECKS)/spares_stop
	! PROJECT_DIR=$(CURDIR) RESULTS_DIR=$(abspath $(CHECKS))/spares_stop PLACED_ODB=$(RESULTS)/3_3_place_gp.odb \
	  MACRO_HALO=$(call FLOW_SETTING,MACRO_HALO) MACRO_PIN_HALO=$(call FLOW_SETTING,MACRO_PIN_HALO) \
	  COLUMN_GAP=$(call FLOW_SETTING,COLUMN_GAP) CHANNEL_HEIGHT=$(call FLOW_SETTING,CHANNEL_HEIGHT) \
	  $(OPENROAD) tests/cases/spares_stop.tcl > $(CHECKS)/spares_stop.log 2>&1
	grep 'is still .* um from a cluster after 0 added clusters' $(CHECKS)/spares_stop.log
	@echo "the spare step stops the flow on its bad input, as it must"

check-eco-stops: $(FINAL)/6_final.odb
	@mkdir -p $(addprefix $(CHECKS)/eco_stop/,results objects logs reports)
	! PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 RESULTS_DIR=$(abspath $(CHECKS))/eco_stop/results \
	  OBJECTS_DIR=$(abspath $(CHECKS))/eco_stop/objects LOG_DIR=$(abspath $(CHECKS))/eco_stop/logs REPORTS_DIR=$(abspath $(CHECKS))/eco_stop/reports \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules OPENROAD_EXE=$$(command -v openroad) \
	  MIN_ROUTING_LAYER=$(call FLOW_SETTING,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call FLOW_SETTING,MAX_ROUTING_LAYER) \
	  ROUTED_ODB=$(FINAL)/6_final.odb ROUTED_SDC=$(FINAL)/6_final.sdc $(OPENROAD) tests/cases/eco_stop.tcl > $(CHECKS)/eco_stop.log 2>&1
	grep 'eco: round 2 leaves [0-9]* register or gate clock pins over 50 ps' $(CHECKS)/eco_stop.log
	@echo "the ECO's closing rounds stop the flow on their bad input, as they must"

# RELEASE 1.2 AND RELEASE 1.3
# Release 1.2 is rebuilt by its own make final and make eco, and held byte for byte to the checksums of run
# route-9 (eco/release-1.2.md5, written by md5sum from that run's results folder). Release 1.3 is rebuilt by
# its own make fix on that base, and held to the checksums of run padded-words-1 (eco/release-1.3.md5).
base:
	scripts/base_release $(BASE_REV) eco/release-1.2.md5 $(BASE)

release-1.3: base
	scripts/release_13 $(RELEASE_13_REV) eco/release-1.3.md5 $(BASE) $(RELEASE_13)

# FOOTPRINT
# Sign-off's frozen check holds the release's ports, pins, pin order and outline to release 1.3's. It must
# fail on a copy of the final database with one pin moved by one track.
FOOTPRINT_CHECK := $(CHECKS)/footprint
check-footprint-fails: $(FINAL)/6_final.odb $(RELEASE_13_RESULTS)/6_final.odb
	@mkdir -p $(FOOTPRINT_CHECK)
	MOVED_FROM=$(FINAL)/6_final.odb MOVED_TO=$(FOOTPRINT_CHECK)/6_final.odb $(OPENROAD) tests/cases/moved_pin.tcl
	! signoff run $(CONFIG) -D final=$(FOOTPRINT_CHECK) --only frozen --out build/signoff/moved_pin > $(FOOTPRINT_CHECK)/check.log 2>&1
	grep -q 'FAIL  frozen' $(FOOTPRINT_CHECK)/check.log
	grep 'm_axis_tlast' $(FOOTPRINT_CHECK)/check.log | head -3
	@echo "the frozen check rejects the copy with m_axis_tlast moved, as it must"

# GATE-LEVEL RUNS OF THE EXTRA BENCHES
# Sign-off simulates extra benches on the RTL alone, so every extra bench is run here on the synthesized and
# final netlists. The saturation bench must fail on release 1.2's final netlist, which wraps.
gatesim-extra: $(FINAL)/6_final.v $(FINAL)/1_2_yosys.v
	scripts/gatesim_extra $(FINAL)/1_2_yosys.v
	scripts/gatesim_extra $(FINAL)/6_final.v

# The power-up case of each extra bench on the kit's own cell models, which clear a register at the level of
# its reset, from the 16 named starts
gatesim-kit: $(FINAL)/6_final.v $(FINAL)/1_2_yosys.v
	scripts/gatesim_extra $(FINAL)/1_2_yosys.v --models kit --power-up-only --work build/gatesim_kit
	scripts/gatesim_extra $(FINAL)/6_final.v --models kit --power-up-only --work build/gatesim_kit

gatesim-extra-fails: $(BASE_RESULTS)/6_final.v
	@mkdir -p build/gatesim_extra
	! scripts/gatesim_extra $(BASE_RESULTS)/6_final.v --top karpathos_saturate_tb --work build/gatesim_extra/release-1.2 \
	  > build/gatesim_extra/release-1.2.log 2>&1
	grep -q 'PADDED_WORDS is 573, expected 65535' build/gatesim_extra/release-1.2.log
	@echo "the saturation bench fails on release 1.2's final netlist, as it must"

# BACK-PRESSURE THRESHOLD
# The back-pressure bench holds the figures of the 150 MHz core clock, so it must fail at 7.2727 ns, where
# L = 10 runs with no hold.
BACKPRESSURE := build/backpressure
KIT_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v \
	sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
RTL_FILES = $(shell $(or $(PYTHON_EXE),python3) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

backpressure-fails:
	@mkdir -p $(BACKPRESSURE)
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module karpathos_backpressure_tb --Mdir $(BACKPRESSURE)/obj -o bench $(KIT_MODELS) $(RTL_FILES) \
	  tb/karpathos_tb_pkg.sv tb/axis_checker.sv tests/backpressure/karpathos_backpressure_tb.sv > $(BACKPRESSURE)/build.log 2>&1
	$(BACKPRESSURE)/obj/bench +test=backpressure +period_ns=7.2727 > $(BACKPRESSURE)/period_7.2727.log 2>&1 || true
	! grep -q '^BENCH PASS' $(BACKPRESSURE)/period_7.2727.log
	grep '^BENCH FAIL .*: L = 10 takes 792.00 cycles per integration' $(BACKPRESSURE)/period_7.2727.log
	@echo "the back-pressure bench fails at 137.5 MHz, as it must"

# STATUS READ BEHIND A CUT-OFF READ
# The status bench is built with the RTL's hierarchy, so that its late case can hold the first flop of the
# status acknowledge synchronizer. It must pass on the working RTL, and with config_xfer as it was before
# 8a8f34d it must fail both fixed cases, since the full read then returns the cut-off read's snapshot.
STATUS_WORK := build/status-fails
STATUS_BENCH := tb/karpathos_tb_pkg.sv tb/axis_checker.sv tests/status/karpathos_status_tb.sv
STATUS_BUILD := verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -DRTL_HIERARCHY -Wno-fatal -Wno-lint -Wno-style -j 4 \
	--top-module karpathos_status_tb -o bench

status-fails:
	@mkdir -p $(STATUS_WORK)
	$(STATUS_BUILD) --Mdir $(STATUS_WORK)/working $(KIT_MODELS) $(RTL_FILES) $(STATUS_BENCH) > $(STATUS_WORK)/working.log 2>&1
	for test in cut_off cut_off_late sweep; do \
	  $(STATUS_WORK)/working/bench +test=$$test +period_ns=6.6667 > $(STATUS_WORK)/working_$$test.log 2>&1; \
	  grep -q '^BENCH PASS$$' $(STATUS_WORK)/working_$$test.log && ! grep -q 'BENCH FAIL' $(STATUS_WORK)/working_$$test.log \
	    || { grep 'BENCH FAIL' $(STATUS_WORK)/working_$$test.log | head; exit 1; }; \
	done
	git show 8a8f34d~1:rtl/config_xfer.sv > $(STATUS_WORK)/config_xfer.sv
	$(STATUS_BUILD) --Mdir $(STATUS_WORK)/before $(KIT_MODELS) $(patsubst rtl/config_xfer.sv,$(STATUS_WORK)/config_xfer.sv,$(RTL_FILES)) \
	  $(STATUS_BENCH) > $(STATUS_WORK)/before.log 2>&1
	for test in cut_off cut_off_late; do \
	  $(STATUS_WORK)/before/bench +test=$$test +period_ns=6.6667 > $(STATUS_WORK)/before_$$test.log 2>&1 || true; \
	  ! grep -q '^BENCH PASS' $(STATUS_WORK)/before_$$test.log || exit 1; \
	  grep '^BENCH FAIL .*: cut-off read ahead, phase 1/8, beat at edge -12, gap 1: DROPPED_FRAMES 0, expected 1$$' \
	    $(STATUS_WORK)/before_$$test.log || exit 1; \
	done
	grep -q '^[0-9.]* ns: [1-9][0-9]* late status acknowledges$$' $(STATUS_WORK)/before_cut_off_late.log
	@echo "the status bench passes on the working RTL and fails on config_xfer before 8a8f34d, as it must"

# LAYOUT PICTURES
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
IMAGE_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# RUN names the run in the pictures
RUN ?= this checkout
images: runs/placed.png runs/final.png runs/fill.png runs/units.png

runs/placed.png: $(RESULTS)/3_place.odb flow/layout_image.py
	@mkdir -p $(FLOW_WORK)/images
	echo "read_db $(RESULTS)/3_place.odb; write_def $(FLOW_WORK)/images/3_place.def" | $(OPENROAD) > $(FLOW_WORK)/images/def.log
	klayout -zz -rd input=$(FLOW_WORK)/images/3_place.def -rd lefs="$(IMAGE_LEFS)" -rd output=$@ -r flow/layout_image.py

# The final layout without its fill, with the clock nets taken from the database, and the fill (datatype 22)
# alone
runs/final.png: $(FINAL)/6_final.gds $(FINAL)/6_final.odb flow/layout_image.py flow/net_types.py
	@mkdir -p $(FLOW_WORK)/images
	$(OPENROAD) -python flow/net_types.py $(FINAL)/6_final.odb $(FLOW_WORK)/images/6_final.nets
	klayout -zz -rd input=$(FINAL)/6_final.gds -rd nets=$(FLOW_WORK)/images/6_final.nets \
	  -rd title="karpathos_corr final layout, run $(RUN) (6_final.gds)" -rd output=$@ -r flow/layout_image.py

runs/fill.png: $(FINAL)/6_final.gds flow/layout_image.py
	klayout -zz -rd input=$(FINAL)/6_final.gds -rd show="/22" -rd output=$@ -r flow/layout_image.py

# Placed cells coloured by unit, with routing and fill left out
runs/units.png: $(FINAL)/6_final.odb scripts/unit_picture.py
	$(OPENROAD) -python scripts/unit_picture.py $(FINAL)/6_final.odb $@ --title "karpathos_corr units, run $(RUN) (6_final.odb)"

# CLOCK TREE FIGURES
# Insertion delay, skew and the achieved SRAM clock offsets at each corner, from the final layout with
# the flow's extracted parasitics. The slow corner also writes the schedule with its achieved column.
clock-report: $(FINAL)/6_final.odb
	@mkdir -p build/metrics
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(FINAL)/6_final.spef > build/metrics/6_final_slow.spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(FINAL)/6_final.spef > build/metrics/6_final_fast.spef
	for corner in slow fast; do \
	  METRICS_ODB=$(FINAL)/6_final.odb METRICS_SPEF=build/metrics/6_final_$$corner.spef METRICS_CORNER=$$corner $(OPENROAD) scripts/metrics/clock_report.tcl \
	    > build/metrics/clock_report.$$corner.log 2>&1; \
	  grep -v '^\[WARNING' build/metrics/clock_report.$$corner.log; \
	done

# HAND-OFF VIEWS
# Every view comes from the 6_final database that is there. Parasitics are extracted once and scaled to
# each corner by C_UNIT, as sign-off does, and each Liberty view is written in a session with only its own
# corner loaded. Each mode has its own view per corner, karpathos_corr_CORNER.lib for func and
# karpathos_corr_shift_CORNER.lib for shift. VIEWS can point elsewhere, e.g. make views VIEWS=/tmp/views.
VIEWS ?= build/views
VIEWS_CHECK ?= $(CHECKS)/views
STD_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
# corner, capacitance scale, SRAM corner
VIEW_CORNERS := slow_1p08V_125C:1.12:slow_1p08V_125C typ_1p20V_25C:1:typ_1p20V_25C fast_1p32V_m40C:0.88:fast_1p32V_m55C
VIEW_RUN := $(OPENROAD) -threads 2 flow/views.tcl

views: $(FINAL)/6_final.odb $(FINAL)/6_final.gds $(FINAL)/6_final.v
	@mkdir -p $(VIEWS)/logs
	rm -f $(VIEWS)/karpathos_corr* $(VIEWS)/*.sdc $(VIEWS)/*.csv $(VIEWS)/*.log $(VIEWS)/logs/*
	VIEW_STEP=abstract VIEW_ODB=$(FINAL)/6_final.odb VIEW_SPEF=$(VIEWS)/logs/extracted.spef VIEW_LEF=$(VIEWS)/karpathos_corr.lef \
	  $(VIEW_RUN) > $(VIEWS)/logs/abstract.log 2>&1 || { tail -20 $(VIEWS)/logs/abstract.log; exit 1; }
	grep -q '^\*C_UNIT 1 PF$$' $(VIEWS)/logs/extracted.spef
	for mode in func shift; do \
	for view in $(VIEW_CORNERS); do \
	  corner=$${view%%:*}; rest=$${view#*:}; scale=$${rest%%:*}; sram=$${rest#*:}; \
	  if [ $$mode = func ]; then name=karpathos_corr_$$corner; else name=karpathos_corr_$${mode}_$$corner; fi; \
	  if [ $$mode = func ]; then \
	    sed "1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(VIEWS)/logs/extracted.spef > $(VIEWS)/karpathos_corr_$$corner.spef; \
	    grep -q "^\*C_UNIT $$scale PF$$" $(VIEWS)/karpathos_corr_$$corner.spef || exit 1; \
	  fi; \
	  sdc_out=""; [ $$corner = slow_1p08V_125C ] && sdc_out=$(VIEWS)/karpathos_corr_$$mode.sdc; \
	  drivers=$(VIEWS)/logs/$${mode}_drivers_$$corner; \
	  VIEW_STEP=corner VIEW_CORNER=$$corner VIEW_LIBS="$(STD_LIB)_$$corner.lib $(SRAM_LIB)_$$sram.lib" \
	    VIEW_ODB=$(FINAL)/6_final.odb VIEW_SPEF=$(VIEWS)/karpathos_corr_$$corner.spef \
	    VIEW_SDC=constraints/$$mode.sdc VIEW_MODEL_SDC=$(VIEWS)/logs/$${mode}_model_$$corner.sdc VIEW_WRITE_SDC=$$sdc_out \
	    VIEW_REFERENCE=$(VIEWS)/$$name.slack VIEW_DRIVERS=$$drivers \
	    $(VIEW_RUN) > $(VIEWS)/logs/$${mode}_$$corner.log 2>&1 || { grep -v '^\[WARNING' $(VIEWS)/logs/$${mode}_$$corner.log | tail -20; exit 1; }; \
	  VIEW_STEP=model VIEW_CORNER=$$corner VIEW_LIBS="$(STD_LIB)_$$corner.lib $(SRAM_LIB)_$$sram.lib" \
	    VIEW_ODB=$(FINAL)/6_final.odb VIEW_SPEF=$(VIEWS)/karpathos_corr_$$corner.spef \
	    VIEW_SDC=$(VIEWS)/logs/$${mode}_model_$$corner.sdc VIEW_LIB=$(VIEWS)/$$name.lib \
	    VIEW_REFERENCE=$(VIEWS)/$$name.slack VIEW_DRIVERS=$$drivers \
	    $(VIEW_RUN) > $(VIEWS)/logs/model_$${mode}_$$corner.log 2>&1 || { grep -v '^\[WARNING' $(VIEWS)/logs/model_$${mode}_$$corner.log | tail -20; exit 1; }; \
	  grep '^views:' $(VIEWS)/logs/model_$${mode}_$$corner.log; \
	  VIEW_STEP=pins VIEW_LIBS=$(STD_LIB)_$$corner.lib VIEW_LEF=$(VIEWS)/karpathos_corr.lef VIEW_LIB=$(VIEWS)/$$name.lib \
	    VIEW_DRIVERS=$$drivers \
	    $(VIEW_RUN) > $(VIEWS)/logs/pins_$${mode}_$$corner.log 2>&1 || { grep -v '^\[WARNING' $(VIEWS)/logs/pins_$${mode}_$$corner.log | tail -20; exit 1; }; \
	  grep '^views:' $(VIEWS)/logs/pins_$${mode}_$$corner.log; \
	done; \
	done
	rm $(VIEWS)/logs/extracted.spef
	@# The clock report also judges skew and offsets against their limits and fails on a miss, which
	@# make metric-clocks reports. Here only the schedule it writes is needed, so that must exist.
	-METRICS_ODB=$(FINAL)/6_final.odb METRICS_SPEF=$(VIEWS)/karpathos_corr_slow_1p08V_125C.spef METRICS_CORNER=slow \
	  METRICS_SCHEDULE_OUT=$(VIEWS)/skew_schedule.csv $(OPENROAD) -threads 2 scripts/metrics/clock_report.tcl > $(VIEWS)/logs/clock_report.log 2>&1
	grep '^FAIL\|^PASS' $(VIEWS)/logs/clock_report.log || true
	test -s $(VIEWS)/skew_schedule.csv
	PIN_ODB=$(FINAL)/6_final.odb $(OPENROAD) scripts/pin_table.tcl > $(VIEWS)/logs/pin_table.log 2>&1
	grep -v '^\[' $(VIEWS)/logs/pin_table.log > $(VIEWS)/karpathos_corr_pins.rst
	cp $(FINAL)/6_final.gds $(VIEWS)/karpathos_corr.gds
	cp $(FINAL)/6_final.v $(VIEWS)/karpathos_corr.v
	ls -l $(VIEWS)

# The macro model in a one-instance top against the block's own timing, at the slow and fast corners, and
# once more with a Liberty that lacks a pin, which must fail.
check-views:
	@mkdir -p $(VIEWS_CHECK)/bad
	@status=0; \
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  CHECK_VIEWS=$(VIEWS) CHECK_CORNER=$$corner CHECK_WORK=$(VIEWS_CHECK) $(OPENROAD) -threads 2 scripts/check_views.tcl \
	    > $(VIEWS_CHECK)/$$corner.log 2>&1 || status=1; \
	  grep -v '^\[\|^Warning' $(VIEWS_CHECK)/$$corner.log | tail -25; \
	done; \
	awk '/pin\("m_axis_tlast"\)/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/[{]/, "{") - gsub(/[}]/, "}"); if (depth <= 0 && /[}]/) skip = 0; next } { print }' \
	  $(VIEWS)/karpathos_corr_slow_1p08V_125C.lib > $(VIEWS_CHECK)/bad/without_pin.lib; \
	if grep -q 'pin("m_axis_tlast")' $(VIEWS_CHECK)/bad/without_pin.lib || ! grep -q 'pin("m_axis_tvalid")' $(VIEWS_CHECK)/bad/without_pin.lib; then \
	  echo "FAIL: the Liberty without m_axis_tlast was not made"; status=1; \
	elif CHECK_VIEWS=$(VIEWS) CHECK_CORNER=slow_1p08V_125C CHECK_WORK=$(VIEWS_CHECK)/bad CHECK_LIB=$(VIEWS_CHECK)/bad/without_pin.lib \
	  $(OPENROAD) scripts/check_views.tcl > $(VIEWS_CHECK)/bad/without_pin.log 2>&1; then \
	  echo "FAIL: check_views passed a Liberty without m_axis_tlast"; status=1; \
	elif ! grep -q 'pin m_axis_tlast of the LEF is missing from the Liberty' $(VIEWS_CHECK)/bad/without_pin.log; then \
	  echo "FAIL: check_views failed on the Liberty without m_axis_tlast for another reason"; status=1; \
	else \
	  echo "check_views rejects a Liberty without m_axis_tlast, as it must"; \
	fi; \
	exit $$status

# HAND-OFF VIEWS AGAINST RELEASE 2.1
# The chip closed its timing against the views of release 2.1 (run route-12). Every port arc and reference
# arrival of both modes at every corner is compared with the table made from those views, and a move beyond
# the tolerance of scripts/compare_views.py is an interface change. A copy with the s_axis_tvalid setup arc
# 60 ps later in func at slow, and one with the late clk_core reference arrival 60 ps later in shift at fast,
# must each fail on its planted item against the table that the views are held to.
# Where release 2.2 moves beyond the tolerance, the move is an interface change stated in the integration
# and release notes, and the views must then lie within the tolerance of release 2.2's own table instead.
VIEWS_RELEASE_21 := scripts/views_release_2.1.csv
VIEWS_RELEASE_22 := scripts/views_release_2.2.csv
VIEWS_COMPARE ?= $(CHECKS)/compare_views
VIEWS_PLANTED ?= $(CHECKS)/compare_views_planted
VIEWS_HELD = $(if $(wildcard $(VIEWS_RELEASE_22)),$(VIEWS_RELEASE_22),$(VIEWS_RELEASE_21))

compare-views:
	@mkdir -p $(VIEWS_COMPARE)
	python3 scripts/compare_views.py --views $(VIEWS) --table $(VIEWS_RELEASE_21) > $(VIEWS_COMPARE)/release_2.1.log 2>&1; \
	status=$$?; cat $(VIEWS_COMPARE)/release_2.1.log; \
	if [ $$status != 0 ] && [ -f $(VIEWS_RELEASE_22) ]; then \
	  echo "the move from release 2.1 is the interface change of release 2.2, so the views are held to its table"; \
	  python3 scripts/compare_views.py --views $(VIEWS) --table $(VIEWS_RELEASE_22) --release "release 2.2"; \
	else exit $$status; fi

compare-views-fails:
	@rm -rf $(VIEWS_PLANTED); mkdir -p $(VIEWS_PLANTED); status=0; \
	python3 tests/cases/views_shifted.py $(VIEWS) $(VIEWS_PLANTED)/arc karpathos_corr_slow_1p08V_125C \
	  arc s_axis_tvalid clk_core setup_rising 0.060 || status=1; \
	python3 tests/cases/views_shifted.py $(VIEWS) $(VIEWS_PLANTED)/reference karpathos_corr_shift_fast_1p32V_m40C \
	  reference clk_core late 0.060 || status=1; \
	for case in arc reference; do \
	  if python3 scripts/compare_views.py --views $(VIEWS_PLANTED)/$$case --table $(VIEWS_HELD) \
	    > $(VIEWS_PLANTED)/$$case.log 2>&1; then \
	    echo "FAIL: compare_views passed the views with the planted $$case"; status=1; \
	  fi; \
	done; \
	if ! grep -Eq '^func +slow_1p08V_125C +s_axis_tvalid +clk_core +setup_rising +(rise|fall)_constraint ' $(VIEWS_PLANTED)/arc.log; then \
	  echo "FAIL: compare_views did not list the late s_axis_tvalid setup arc"; tail -3 $(VIEWS_PLANTED)/arc.log; status=1; \
	elif ! grep -Eq '^shift +fast_1p32V_m40C +clk_core +reference arrival +late ' $(VIEWS_PLANTED)/reference.log; then \
	  echo "FAIL: compare_views did not list the late clk_core reference arrival"; tail -3 $(VIEWS_PLANTED)/reference.log; status=1; \
	else \
	  echo "compare_views rejects a setup arc and a reference arrival 60 ps late, as it must"; \
	fi; \
	exit $$status

# HAND-OFF LIBERTY AGAINST SIGN-OFF
# Every port arc of the Liberty views of both modes against sign-off's own timing of the same database, and
# once more with a copy of each slow view whose m_axis_tvalid arcs are 0.5 ns late, which must fail on that
# pin. SIGNOFF_TIMING is sign-off's timing folder, with one folder per mode.
SIGNOFF_PARASITICS ?= build/signoff/full/parasitics
SIGNOFF_TIMING ?= build/signoff/full/timing
LIBERTY_CHECK ?= $(CHECKS)/liberty
LIBERTY_MODES := func shift
LIBERTY_RUN := python3 scripts/check_liberty.py --views $(VIEWS) --odb $(FINAL)/6_final.odb \
	--parasitics $(SIGNOFF_PARASITICS) --threads 2

check-liberty:
	@mkdir -p $(LIBERTY_CHECK)
	@status=0; \
	for mode in $(LIBERTY_MODES); do \
	  $(LIBERTY_RUN) --mode $$mode --signoff-timing $(SIGNOFF_TIMING)/$$mode --work $(LIBERTY_CHECK)/$$mode || status=1; \
	done; \
	exit $$status

check-liberty-fails:
	@status=0; \
	for mode in $(LIBERTY_MODES); do \
	  name=karpathos_corr_slow_1p08V_125C; [ $$mode = func ] || name=karpathos_corr_$${mode}_slow_1p08V_125C; \
	  planted=$(LIBERTY_CHECK)/planted/$$mode; mkdir -p $$planted; \
	  python3 tests/cases/liberty_optimistic.py $(VIEWS)/$$name.lib $$planted/$$name.lib m_axis_tvalid 0.5 || { status=1; continue; }; \
	  if $(LIBERTY_RUN) --mode $$mode --signoff-timing $(SIGNOFF_TIMING)/$$mode --work $$planted --corners slow_1p08V_125C \
	    --lib slow_1p08V_125C=$$planted/$$name.lib > $$planted/check.log 2>&1; then \
	    echo "FAIL: check_liberty passed a $$mode view with m_axis_tvalid 0.5 ns late"; status=1; \
	  elif ! grep -Eq 'optimistic arc: m_axis_tvalid hold (rise|fall) on clk_rd, .*, \+0\.[45][0-9]{3} ns$$' $$planted/check.log; then \
	    echo "FAIL: check_liberty failed on the late m_axis_tvalid of the $$mode view for another reason"; tail -5 $$planted/check.log; status=1; \
	  else \
	    echo "check_liberty rejects a $$mode view with m_axis_tvalid 0.5 ns late, as it must"; \
	  fi; \
	done; \
	exit $$status

# METAL-ONLY REHEARSAL
# A spare buffer's input joined to a signal net on a copy of release 1.2's database, routed in the metal layers
# alone (eco/rehearsal/connect_spare.tcl), then the final report, the GDS and sign-off with the base layers
# frozen. The final report runs without the spare count, which stops on the used buffer since its input is
# no longer tied. The layer map is written afresh by do-gds in the variant's own objects folder.
REHEARSAL := $(FLOW_WORK)/results/ihp-sg13g2/karpathos_corr/rehearsal
REHEARSAL_ORFS := $(ORFS) FLOW_VARIANT=rehearsal NUM_CORES=4

rehearsal: $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.sdc $(BASE_RESULTS)/6_final.spef
	rm -rf $(REHEARSAL) $(foreach folder,objects logs reports,$(FLOW_WORK)/$(folder)/ihp-sg13g2/karpathos_corr/rehearsal)
	mkdir -p $(REHEARSAL)
	for kind in odb sdc spef; do cp $(BASE_RESULTS)/6_final.$$kind $(REHEARSAL)/base_6_final.$$kind; done
	$(REHEARSAL_ORFS) RUN_SCRIPT=$(CURDIR)/eco/rehearsal/connect_spare.tcl RUN_LOG_NAME_STEM=6_0_connect_spare run
	$(REHEARSAL_ORFS) PRE_FINAL_REPORT_TCL= do-6_report do-gds
	cp $(REHEARSAL)/6_1_fill.sdc $(REHEARSAL)/6_final.sdc
	signoff run signoff/karpathos_corr_rehearsal.toml --out build/signoff/rehearsal

# PROJECT MEASUREMENTS
# Each runs on the final layout and fails on a miss; all run, and the misses are listed at the end.
METRICS := build/metrics
METRIC_STEPS := metric-utilization metric-clocks metric-hold metric-scan metric-reset metric-power metric-spares

metric-utilization: $(RESULTS)/2_1_floorplan.odb
	@mkdir -p $(METRICS)
	METRICS_ODB=$(RESULTS)/2_1_floorplan.odb $(OPENROAD) scripts/metrics/utilization.tcl > $(METRICS)/utilization.log 2>&1; \
	  status=$$?; grep -v '^\[' $(METRICS)/utilization.log | tail -5; exit $$status

# The flow's extraction is sign-off's typical one, and the slow corner scales its capacitance by 1.12 as
# sign-off does.
metric-clocks: $(FINAL)/6_final.odb
	@mkdir -p $(METRICS)
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(FINAL)/6_final.spef > $(METRICS)/6_final_slow.spef
	grep -q '^\*C_UNIT 1.12 PF$$' $(METRICS)/6_final_slow.spef
	METRICS_ODB=$(FINAL)/6_final.odb METRICS_SPEF=$(METRICS)/6_final_slow.spef METRICS_CORNER=slow \
	  METRICS_SCHEDULE_OUT=$(METRICS)/skew_schedule.csv $(OPENROAD) scripts/metrics/clock_report.tcl > $(METRICS)/clocks_slow.log 2>&1; \
	  status=$$?; grep -v '^\[' $(METRICS)/clocks_slow.log | tail -40; exit $$status

metric-hold: $(FINAL)/6_final.odb
	@mkdir -p $(METRICS)
	METRICS_ODB=$(FINAL)/6_final.odb $(OPENROAD) scripts/metrics/hold_buffers.tcl > $(METRICS)/hold.log 2>&1; \
	  status=$$?; grep -v '^\[' $(METRICS)/hold.log | tail -5; exit $$status

metric-scan: $(FINAL)/6_final.v
	@mkdir -p $(METRICS)
	scripts/metrics/scan_shift $(FINAL)/6_final.v --chains $(FLOW_WORK)/reports/ihp-sg13g2/karpathos_corr/base/scan_chains.txt \
	  > $(METRICS)/scan.log 2>&1; status=$$?; tail -15 $(METRICS)/scan.log; exit $$status

metric-reset: $(FINAL)/6_final.v
	@mkdir -p $(METRICS)
	scripts/metrics/reset_xcheck --rtl --netlist $(FINAL)/1_2_yosys.v --netlist $(FINAL)/6_final.v \
	  > $(METRICS)/reset.log 2>&1; status=$$?; tail -8 $(METRICS)/reset.log; exit $$status

metric-power: $(FINAL)/6_final.v
	@mkdir -p $(METRICS)
	scripts/metrics/power_ratio $(FINAL)/6_final.v --spef $(FINAL)/6_final.spef > $(METRICS)/power.log 2>&1; \
	  status=$$?; tail -8 $(METRICS)/power.log; exit $$status

# Full load with the typical corner's delays, so that glitches count, from the parasitics of the fill timing
# (fill grounded), beside the zero-delay figure of the same netlist and parasitics
POWER_TIMED_SPEF ?= $(FILL_TIMING)/spef/grounded_typ.spef
metric-power-timed: $(FINAL)/6_final.v
	@mkdir -p $(METRICS)
	scripts/metrics/power_timed $(FINAL)/6_final.v --spef $(POWER_TIMED_SPEF) --work $(METRICS)/power_timed \
	  > $(METRICS)/power_timed.log 2>&1; status=$$?; tail -20 $(METRICS)/power_timed.log; exit $$status

metric-spares: $(FINAL)/6_final.odb
	@mkdir -p $(METRICS)
	METRICS_ODB=$(FINAL)/6_final.odb $(OPENROAD) scripts/metrics/spare_reach.tcl > $(METRICS)/spares.log 2>&1; \
	  status=$$?; grep -v '^\[' $(METRICS)/spares.log | tail -40; exit $$status

# The reach measurement must reject a copy of the final database with one spare cluster taken out.
check-spares-fails: $(BASE_RESULTS)/6_final.odb
	@mkdir -p $(CHECKS)
	SPARES_ODB=$(BASE_RESULTS)/6_final.odb BAD_ODB=$(CHECKS)/spares_bad.odb $(OPENROAD) tests/cases/spares_bad.tcl
	! METRICS_ODB=$(CHECKS)/spares_bad.odb SPARE_REACH_LIMIT=230 $(OPENROAD) scripts/metrics/spare_reach.tcl > $(CHECKS)/spares_bad.log 2>&1
	grep -q 'spare cluster 7 is missing' $(CHECKS)/spares_bad.log
	@echo "spare_reach rejects the copy without cluster 7, as it must"

# The spare count, the reach measurement and the hand-off list must follow a list of used spares. A copy of
# release 1.2 with spare_15_mux2 on signal nets passes with a list that names it (and shows the mux2 reach
# that taking it would use up), and fails without a list and with a list that names another spare.
SPARES_TEST_LIST := $(CURDIR)/tests/cases/spares_used.csv
SPARES_USED_CHECK := $(abspath $(CHECKS))/spares_used

check-spares-used-fails: $(BASE_RESULTS)/6_final.odb
	@mkdir -p $(CHECKS)
	SPARES_ODB=$(BASE_RESULTS)/6_final.odb USED_ODB=$(SPARES_USED_CHECK).odb $(OPENROAD) tests/cases/spares_used.tcl
	echo "read_db $(SPARES_USED_CHECK).odb; source flow/spare_count.tcl" > $(SPARES_USED_CHECK)_count.tcl
	printf 'instance,cell,cluster,use\nspare_30_buf2,sg13g2_buf_2,30,another spare\n' > $(SPARES_USED_CHECK)_other.csv
	RESULTS_DIR=$(BASE_RESULTS) SPARES_USED=$(SPARES_TEST_LIST) $(OPENROAD) $(SPARES_USED_CHECK)_count.tcl > $(SPARES_USED_CHECK)_count.log 2>&1
	grep -q '943 free and 1 used (spare_15_mux2)' $(SPARES_USED_CHECK)_count.log
	! RESULTS_DIR=$(BASE_RESULTS) SPARES_USED= $(OPENROAD) $(SPARES_USED_CHECK)_count.tcl > $(SPARES_USED_CHECK)_count_unlisted.log 2>&1
	grep -q 'spare_15_mux2/A0 is no longer tied' $(SPARES_USED_CHECK)_count_unlisted.log
	! RESULTS_DIR=$(BASE_RESULTS) SPARES_USED=$(SPARES_USED_CHECK)_other.csv $(OPENROAD) $(SPARES_USED_CHECK)_count.tcl > $(SPARES_USED_CHECK)_count_other.log 2>&1
	grep -q 'spare_15_mux2/A0 is no longer tied' $(SPARES_USED_CHECK)_count_other.log
	grep -q 'spare_30_buf2 is listed in .* but none of its inputs has left the tie nets' $(SPARES_USED_CHECK)_count_other.log
	METRICS_ODB=$(SPARES_USED_CHECK).odb SPARES_USED=$(SPARES_TEST_LIST) SPARE_REACH_LIMIT=230 $(OPENROAD) scripts/metrics/spare_reach.tcl > $(SPARES_USED_CHECK)_reach.log 2>&1
	grep -q '^PASS spare reach' $(SPARES_USED_CHECK)_reach.log
	grep -q "^MISS used up: mux2 clk_core .*spare_15_mux2 taken" $(SPARES_USED_CHECK)_reach.log
	! METRICS_ODB=$(SPARES_USED_CHECK).odb SPARES_USED= SPARE_REACH_LIMIT=230 $(OPENROAD) scripts/metrics/spare_reach.tcl > $(SPARES_USED_CHECK)_reach_unlisted.log 2>&1
	grep -q 'spare_15_mux2 is used (inputs not all tied) but is not on a list of used spares' $(SPARES_USED_CHECK)_reach_unlisted.log
	SPARE_LIST_ODB=$(SPARES_USED_CHECK).odb SPARE_LIST_CSV=$(SPARES_USED_CHECK)_list.csv SPARES_USED=$(SPARES_TEST_LIST) $(OPENROAD) scripts/spare_list.tcl
	test "$$(grep -c ',yes$$' $(SPARES_USED_CHECK)_list.csv)" = 1
	grep -q '^spare_15_mux2,sg13g2_mux2_1,.*,yes$$' $(SPARES_USED_CHECK)_list.csv
	! SPARE_LIST_ODB=$(SPARES_USED_CHECK).odb SPARE_LIST_CSV=$(SPARES_USED_CHECK)_list_unlisted.csv SPARES_USED= $(OPENROAD) scripts/spare_list.tcl > $(SPARES_USED_CHECK)_list_unlisted.log 2>&1
	grep -q 'spare_15_mux2 is used (inputs not all tied) but is not on a list of used spares' $(SPARES_USED_CHECK)_list_unlisted.log
	@echo "the spare count, the reach and the hand-off list follow the list of used spares, and fail without it, as they must"

# The hand-off list of spare cells, committed beside the schedule
spare-list: $(FINAL)/6_final.odb
	SPARE_LIST_ODB=$(FINAL)/6_final.odb SPARE_LIST_CSV=constraints/spare_cells.csv SPARE_LIST_RUN="$(RUN)" $(OPENROAD) scripts/spare_list.tcl

metrics:
	@failed=""; \
	for step in $(METRIC_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "Measurements missed:$$failed"; exit 1; fi; \
	echo "Measurements met: $(METRIC_STEPS)"

# Setup paths of the final layout by unit and class, with the crossing and reset-pin bounds and the port paths
# into every gate enable, in both modes at each corner with sign-off's capacitance scaling
CLASS_CORNERS := slow:1.12 typ:1 fast:0.88
timing-classes: $(FINAL)/6_final.odb
	@mkdir -p $(METRICS)
	for view in $(CLASS_CORNERS); do \
	  corner=$${view%%:*}; scale=$${view#*:}; \
	  sed "1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(FINAL)/6_final.spef > $(METRICS)/6_final_$$corner.spef; \
	  grep -q "^\*C_UNIT $$scale PF$$" $(METRICS)/6_final_$$corner.spef || exit 1; \
	  for mode in func shift; do \
	    CLASSES_ODB=$(FINAL)/6_final.odb CLASSES_SPEF=$(METRICS)/6_final_$$corner.spef CLASSES_CORNER=$$corner \
	      CLASSES_SDC=constraints/$$mode.sdc CLASSES_OUT=$(METRICS)/timing_classes_$${mode}_$$corner.csv \
	      $(OPENROAD) -threads 4 scripts/timing_classes.tcl > $(METRICS)/timing_classes_$${mode}_$$corner.log 2>&1 || exit 1; \
	    grep -q '^timing_classes: clk_core budgets count from ' $(METRICS)/timing_classes_$${mode}_$$corner.log || exit 1; \
	    echo "$$mode $$corner: $$(grep '^timing_classes:' $(METRICS)/timing_classes_$${mode}_$$corner.log | tr '\n' ' ')"; \
	  done; \
	done

# A timed gate-level run of the final netlist, with the reset edges moved across a clock period
reset-race: $(FINAL)/6_final.odb
	RACE_RESULTS=$(FINAL) scripts/reset_race build/reset_race

# CHECKS
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# The working RTL against a release, output for output in every cycle. It reads the release from the git
# history, so it needs a clone with that commit.
LOCKSTEP_REV ?= ebd2385
lockstep:
	scripts/lockstep/run $(LOCKSTEP_REV)

# A frame queued behind one that a dump delayed, in a bench of its own, and the latency assertion failing on a
# copy of the slot sequencer with a planted one-cycle delay
latency-plant:
	scripts/lockstep/planted_delay

# Each unit whose clock gating changed in release 1.1, proved against release 1.0 from the git history, with
# the gates taken as enables, stream_out of release 1.3 against release 1.2 and alone, dump_ctrl of release
# 2.0 against release 1.3, and each unit changed since release 2.1 against release 2.1. The planted faults
# must each be found.
equiv-units:
	scripts/equiv/run
	! scripts/equiv/run --planted > build/equiv/planted.log 2>&1
	grep 'planted faults found with a counterexample: 21 of 21' build/equiv/planted.log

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

$(RESULTS)/2_floorplan.odb $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_place.odb:
	$(ORFS) place

# Every step runs, and the failed ones are listed at the end.
CI_STEPS := bench backpressure-fails status-fails equiv-units latency-plant mutants place check-placed check-placed-fails early check-floorplan check-floorplan-fails \
	check-spares-stops
ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "CI failed:$$failed"; exit 1; fi; \
	echo "CI passed: $(CI_STEPS)"

# The whole sign-off: the release from the RTL with its ECO and fill, while release 1.3 is rebuilt beside it
# for the footprint, then the views, the command, the checksums against the release run, and the project's
# measurements, which run side by side
signoff:
	@mkdir -p build
	{ $(MAKE) release-1.3 > build/release-1.3.log 2>&1; echo $$? > build/release-1.3.status; } & \
	$(MAKE) final && $(MAKE) eco; status=$$?; wait; \
	tail -3 build/release-1.3.log; [ "$$(cat build/release-1.3.status)" = 0 ] && [ $$status = 0 ]
	$(MAKE) views
	signoff run $(CONFIG) --out build/signoff/full; status=$$?; \
	$(MAKE) check-rebuild || status=1; \
	$(MAKE) check-fill || status=1; \
	$(MAKE) compare-views || status=1; \
	$(MAKE) compare-views-fails || status=1; \
	for step in check-liberty fill-timing metrics gatesim-extra; do \
	  { $(MAKE) --no-print-directory $$step > build/$$step.log 2>&1; echo $$? > build/$$step.status; } & \
	done; wait; \
	for step in check-liberty fill-timing metrics gatesim-extra; do \
	  echo "=== $$step"; tail -40 build/$$step.log; [ "$$(cat build/$$step.status)" = 0 ] || { echo "$$step failed"; status=1; }; \
	done; exit $$status

clean:
	rm -rf $(FLOW_WORK) $(CHECKS) build/signoff
