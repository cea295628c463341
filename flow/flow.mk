# Conduit-ICG physical flow through placement

FLOW_INCLUDER_GOAL := $(.DEFAULT_GOAL)
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FILTER_LANES ?= 2
RTL_DIR ?= $(PROJECT_ROOT)/rtl
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv $(RTL_DIR)/*.v))
FLOW_RUN ?= lanes$(FILTER_LANES)
FLOW_WORK = $(PROJECT_ROOT)/build/flow/$(FLOW_RUN)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/conduit_icg/base
FLOW_RECORDS = $(FLOW_WORK)/records
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_SDC = $(FLOW_WORK)/flow.sdc

# Keep one thread count and one cell list, so that every run repeats
FLOW_THREADS := 8
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_ENV = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL FLOW_HOME=$(FLOW_HOME) \
	PROJECT_ROOT=$(PROJECT_ROOT) RTL_DIR=$(RTL_DIR) RTL_FILES="$(RTL_FILES)" \
	FILTER_LANES=$(FILTER_LANES) FLOW_WORK=$(FLOW_WORK) FLOW_SDC=$(FLOW_SDC) \
	FLOW_RECORDS=$(FLOW_RECORDS) OMP_NUM_THREADS=$(FLOW_THREADS)
FLOW_ORFS = $(FLOW_ENV) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ORFS_EXTRA)

# Run a tool of our own with the flow settings that it reads, as ORFS resolves them
FLOW_SETTING_NAMES = RESULTS_DIR PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES MACRO_NAME MACRO_CHANNEL \
	FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT FLOORPLAN_MARGIN FLOORPLAN_COLUMNS \
	FLOORPLAN_CELL_AREA FLOORPLAN_MACRO_AREA FLOORPLAN_CORE_SIZE
FLOW_SETTINGS = $(FLOW_ORFS) -s $(addprefix print-,$(FLOW_SETTING_NAMES)) \
	| sed -n "s/^\([A-Z_]*\): \(.*\)/export \1='\2'/p" > $(FLOW_WORK)/settings.sh \
	&& . $(FLOW_WORK)/settings.sh &&
FLOW_OPENROAD = $(FLOW_ENV) openroad -no_init -threads $(FLOW_THREADS)
# The floorplan and placement stages skip the ORFS stage reports (report_metrics: timing, power,
# clock skew and checks into reports/), about 45 s a call on this block; nothing of the project reads
# them, the placed database is the same byte for byte, and the placement checks below and
# signoff --early report the placed design
FLOW_NO_METRICS = SKIP_REPORT_METRICS=1
FLOW_LOCK = flock $(PROJECT_ROOT)/build/flow/.lock
FLOW_TIME = $(PROJECT_ROOT)/flow/stage_time.sh $(FLOW_RECORDS)/stage_times.txt

# Stage inputs, hashed by content
FLOW_SYNTH_INPUTS = $(RTL_FILES) flow/config.mk constraints/conduit_icg.sdc constraints/conduit_icg_func.sdc
FLOW_SYNTH_SETTINGS = $(FILTER_LANES) $(FLOW_THREADS) $(FLOW_DONT_USE)
FLOW_FLOORPLAN_INPUTS = flow/floorplan.py flow/io_pins.tcl flow/pdn.tcl flow/scan_replace.tcl
FLOW_PLACE_INPUTS = flow/scan_stitch.tcl flow/detail_place_post.tcl flow/check_place.tcl scripts/check_floorplan.py \
	constraints/conduit_icg_shift.sdc

.PHONY: synth floorplan place floorplan-check-test place-check-test route-check-test flow-force

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done

flow-force:

# Rewrite a key only when its content changes, so that make sees a new date only then
$(FLOW_STAMPS)/synth.key: flow-force
	@mkdir -p $(@D)
	@cd $(PROJECT_ROOT) && { sha256sum $(patsubst $(PROJECT_ROOT)/%,%,$(FLOW_SYNTH_INPUTS)); \
	  echo "$(FLOW_SYNTH_SETTINGS)"; } | sha256sum | cut -c1-64 > $@.new
	@if [ -z "$(RTL_FILES)" ]; then echo "flow: no RTL in $(RTL_DIR)"; exit 1; fi
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/floorplan.key: $(FLOW_STAMPS)/synth.key flow-force
	@cd $(PROJECT_ROOT) && { cat $<; sha256sum $(FLOW_FLOORPLAN_INPUTS); } | sha256sum | cut -c1-64 > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/place.key: $(FLOW_STAMPS)/floorplan.key flow-force
	@cd $(PROJECT_ROOT) && { cat $<; sha256sum $(FLOW_PLACE_INPUTS); } | sha256sum | cut -c1-64 > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_SDC): $(FLOW_STAMPS)/synth.key
	@mkdir -p $(@D)
	@printf '%s\n' '# Flow constraints, written by flow/flow.mk' \
	  '# The flow leaves scan_en free, so that shift paths are timed and get hold repair.' \
	  'set leave_scan_enable_free 1' 'source $(PROJECT_ROOT)/constraints/conduit_icg_func.sdc' > $@

# Synthesis
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.key $(FLOW_SDC)
	@mkdir -p $(FLOW_RECORDS)
	$(FLOW_LOCK) $(FLOW_TIME) synth $(FLOW_ORFS) clean_synth synth
	$(FLOW_OPENROAD) -python -exit $(PROJECT_ROOT)/flow/synth_report.py \
	  $(FLOW_RESULTS)/1_synth.odb $(FLOW_RECORDS)/synth.txt
	@cp $< $@

# Floorplan, scan swap, macros, taps and power grid
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.key $(FLOW_STAMPS)/synth.done
	rm -f $(FLOW_WORK)/floorplan_size.mk
	$(FLOW_SETTINGS) $(FLOW_LOCK) $(FLOW_TIME) floorplan_size $(FLOW_OPENROAD) -python -exit \
	  $(PROJECT_ROOT)/flow/floorplan.py size $(FLOW_RESULTS)/1_synth.odb $(FLOW_WORK)/floorplan_size.mk
	$(FLOW_LOCK) $(FLOW_TIME) floorplan $(FLOW_ORFS) $(FLOW_NO_METRICS) clean_floorplan do-2_1_floorplan
	$(FLOW_SETTINGS) $(FLOW_LOCK) $(FLOW_TIME) macros $(FLOW_OPENROAD) -python -exit \
	  $(PROJECT_ROOT)/flow/floorplan.py place $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RECORDS)/floorplan.txt
	$(FLOW_LOCK) $(FLOW_TIME) taps_and_grid $(FLOW_ORFS) $(FLOW_NO_METRICS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	@cp $< $@

# Placement with scan stitching, then the placement checks
$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.key $(FLOW_STAMPS)/floorplan.done
	$(FLOW_LOCK) $(FLOW_TIME) place $(FLOW_ORFS) $(FLOW_NO_METRICS) clean_place do-place
	$(FLOW_SETTINGS) CHECK_MODE=func $(FLOW_LOCK) $(FLOW_TIME) check_func $(FLOW_OPENROAD) \
	  -exit $(PROJECT_ROOT)/flow/check_place.tcl
	$(FLOW_SETTINGS) CHECK_MODE=shift $(FLOW_LOCK) $(FLOW_TIME) check_shift $(FLOW_OPENROAD) \
	  -exit $(PROJECT_ROOT)/flow/check_place.tcl
	$(FLOW_OPENROAD) -python -exit $(PROJECT_ROOT)/scripts/check_floorplan.py \
	  --config $(PROJECT_ROOT)/flow/config.mk --synth $(FLOW_RESULTS)/1_synth.odb \
	  --chains $(FLOW_RECORDS)/scan_chains.txt $(FLOW_RESULTS)/3_place.odb
	@cp $< $@

# Show that the floorplan check fails on broken copies of the placed design
floorplan-check-test: $(FLOW_STAMPS)/place.done
	$(PROJECT_ROOT)/tests/flow/check_floorplan_test.sh $(FLOW_RESULTS)/3_place.odb \
	  $(FLOW_RESULTS)/1_synth.odb $(FLOW_RECORDS)/scan_chains.txt $(FLOW_WORK)/check_floorplan_test

# Show that the placement check fails on a broken constraint and on a loose supply pin
place-check-test: $(FLOW_STAMPS)/place.done
	$(FLOW_SETTINGS) $(FLOW_LOCK) $(FLOW_ENV) $(PROJECT_ROOT)/tests/flow/check_place_test.sh \
	  $(FLOW_WORK)/check_place_test

# Show how the two-pass route reads the detailed router's violation reports (flow/drt_violations.tcl):
# it fails on a missing report, an unread line and a violation without sources; and how the routing
# ECO reads its net list (flow/drt_eco_list.tcl): it fails on a line without a reason, a net named
# twice and a missing list; and how the trunk repair pass cuts pin windows apart and covers its areas
# with obstructions (flow/trunk_geometry.tcl), with the test's own checks seen to fail on uncut
# windows and on a wrong cover
route-check-test:
	sh $(PROJECT_ROOT)/tests/flow/route_violations_test.sh $(FLOW_WORK)/route_violations_test
	sh $(PROJECT_ROOT)/tests/flow/trunk_geometry_test.sh

# Clock tree, routing and the final views
FLOW_CTS_INPUTS = flow/cts_pre.tcl flow/cts_post.tcl flow/macro_clock.tcl flow/repair_timing.tcl
FLOW_GRT_INPUTS = flow/grt_pre.tcl
FLOW_ROUTE_INPUTS = flow/drt_pre.tcl flow/drt_trunks.tcl flow/drt_trunks_repair.tcl flow/trunk_geometry.tcl \
	flow/fixed_wires.tcl flow/drt_violations.tcl flow/drt_route.tcl
FLOW_DRT_ECO_INPUTS = flow/drt_eco.tcl flow/drt_eco_list.tcl flow/drt_eco_nets.txt flow/drt_violations.tcl
FLOW_ECO_INPUTS = flow/eco.tcl
FLOW_ECO_CLOCK_INPUTS = flow/eco_clock.tcl scripts/clock_slew.tcl flow/drt_pre.tcl flow/fixed_wires.tcl \
	flow/drt_violations.tcl
FLOW_ECO_HOLD_INPUTS = flow/eco_hold.tcl flow/drt_pre.tcl flow/drt_violations.tcl
FLOW_ECO_SLEW_INPUTS = flow/eco_slew.tcl
FLOW_FINAL_INPUTS = flow/final_report_pre.tcl

.PHONY: cts grt route drt-eco eco eco-clock eco-hold eco-slew final

cts: $(FLOW_STAMPS)/cts.done
grt: $(FLOW_STAMPS)/grt.done
route: $(FLOW_STAMPS)/route.done
drt-eco: $(FLOW_STAMPS)/drt_eco.done
eco: $(FLOW_STAMPS)/eco.done
eco-clock: $(FLOW_STAMPS)/eco_clock.done
eco-hold: $(FLOW_STAMPS)/eco_hold.done
eco-slew: $(FLOW_STAMPS)/eco_slew.done
final: $(FLOW_STAMPS)/final.done

$(FLOW_STAMPS)/cts.key: $(FLOW_STAMPS)/place.key flow-force
	@cd $(PROJECT_ROOT) && { cat $<; sha256sum $(FLOW_CTS_INPUTS); } | sha256sum | cut -c1-64 > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/grt.key: $(FLOW_STAMPS)/cts.key flow-force
	@cd $(PROJECT_ROOT) && { cat $<; sha256sum $(FLOW_GRT_INPUTS); } | sha256sum | cut -c1-64 > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/route.key: $(FLOW_STAMPS)/grt.key flow-force
	@cd $(PROJECT_ROOT) && { cat $<; sha256sum $(FLOW_ROUTE_INPUTS); } | sha256sum | cut -c1-64 > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/eco.key: $(FLOW_STAMPS)/route.key flow-force
	@cd $(PROJECT_ROOT) && { cat $<; sha256sum $(FLOW_ECO_INPUTS); } | sha256sum | cut -c1-64 > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/drt_eco.key: $(FLOW_STAMPS)/route.key flow-force
	@cd $(PROJECT_ROOT) && { cat $<; sha256sum $(FLOW_DRT_ECO_INPUTS); } | sha256sum | cut -c1-64 > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/eco_clock.key: $(FLOW_STAMPS)/drt_eco.key flow-force
	@cd $(PROJECT_ROOT) && { cat $<; sha256sum $(FLOW_ECO_CLOCK_INPUTS); } | sha256sum | cut -c1-64 > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/eco_hold.key: $(FLOW_STAMPS)/eco_clock.key flow-force
	@cd $(PROJECT_ROOT) && { cat $<; sha256sum $(FLOW_ECO_HOLD_INPUTS); } | sha256sum | cut -c1-64 > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/eco_slew.key: $(FLOW_STAMPS)/eco_hold.key flow-force
	@cd $(PROJECT_ROOT) && { cat $<; sha256sum $(FLOW_ECO_SLEW_INPUTS); } | sha256sum | cut -c1-64 > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/final.key: $(FLOW_STAMPS)/eco_slew.key flow-force
	@cd $(PROJECT_ROOT) && { cat $<; sha256sum $(FLOW_FINAL_INPUTS); } | sha256sum | cut -c1-64 > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Clock tree with the project's hooks, which repair by corner
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.key $(FLOW_STAMPS)/place.done
	$(FLOW_LOCK) $(FLOW_TIME) cts $(FLOW_ORFS) clean_cts do-cts
	@cp $< $@

# Global route with clock nets on M6 and M7
$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/grt.key $(FLOW_STAMPS)/cts.done
	$(FLOW_LOCK) $(FLOW_TIME) grt $(FLOW_ORFS) do-5_1_grt
	@cp $< $@

# Detailed route in three passes: the clock trunks alone, held to M6 and M7 by routing obstructions
# outside pin windows and then FIXED (flow/drt_trunks.tcl); the trunks that still have lower-layer
# wire away from their pins, routed again with a window of its own for each pin, and those of them
# left in a violation routed once more with the trunk pass's windows (flow/drt_trunks_repair.tcl,
# passes cut and open); then every other net around them with the flow's own detailed route
# script (flow/drt_route.tcl). The router's result is kept as
# 5_2_route_pass.odb, which the routing ECO stage reads.
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.key $(FLOW_STAMPS)/grt.done
	$(FLOW_LOCK) $(FLOW_TIME) route_trunks $(FLOW_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/drt_trunks.tcl \
	  RUN_LOG_NAME_STEM=5_2_trunks
	$(FLOW_LOCK) $(FLOW_TIME) route_trunks_cut $(FLOW_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/drt_trunks_repair.tcl \
	  RUN_LOG_NAME_STEM=5_2_trunks_cut TRUNK_REPAIR=cut
	$(FLOW_LOCK) $(FLOW_TIME) route_trunks_open $(FLOW_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/drt_trunks_repair.tcl \
	  RUN_LOG_NAME_STEM=5_2_trunks_open TRUNK_REPAIR=open
	$(FLOW_LOCK) $(FLOW_TIME) route $(FLOW_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/drt_route.tcl \
	  RUN_LOG_NAME_STEM=5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_pass.odb
	@cp $< $@

# Routing ECO: the nets of flow/drt_eco_nets.txt routed again among the routed ones
# (flow/drt_eco.tcl). It reads 5_2_route_pass.odb and writes 5_2_route.odb, kept as
# 5_2_route_drt.odb for the transition fix. The list names nets of the route that the committed
# route stage gives; a route made from other inputs names its nets otherwise, so its list must be
# made again from the sign-off routing check of that route, and the stage stops on a net that the
# design lacks.
$(FLOW_STAMPS)/drt_eco.done: $(FLOW_STAMPS)/drt_eco.key $(FLOW_STAMPS)/route.done
	$(FLOW_LOCK) $(FLOW_TIME) drt_eco $(FLOW_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/drt_eco.tcl \
	  RUN_LOG_NAME_STEM=5_2_route_eco
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_drt.odb
	@cp $< $@

# Clock transition fix on the routed database: share each clock net with a pin over 85% of the
# clock-path limit between its driver and copies of it, route the changed clock nets again among the
# routed ones, and check every clock path pin against the limit (flow/eco_clock.tcl). It reads
# 5_2_route_drt.odb and writes 5_2_route_clk.odb, which the hold fix reads.
$(FLOW_STAMPS)/eco_clock.done: $(FLOW_STAMPS)/eco_clock.key $(FLOW_STAMPS)/drt_eco.done
	$(FLOW_LOCK) $(FLOW_TIME) eco_clock_plan $(FLOW_ORFS) ECO_STEP=plan run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_clock.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_clock_plan
	$(FLOW_LOCK) $(FLOW_TIME) eco_clock_route $(FLOW_ORFS) ECO_STEP=route run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_clock.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_clock_route
	$(FLOW_LOCK) $(FLOW_TIME) eco_clock_count $(FLOW_ORFS) ECO_STEP=count run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_clock.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_clock_count
	@cp $< $@

# Hold fix on the routed database: where the clock transition fix's database has a hold miss in
# the fast view on the extracted parasitics, insert delay cells with every other cell held, and
# route the changed nets again among the routed ones (flow/eco_hold.tcl). It reads
# 5_2_route_clk.odb and writes 5_2_route_hold.odb, which the transition fix reads.
$(FLOW_STAMPS)/eco_hold.done: $(FLOW_STAMPS)/eco_hold.key $(FLOW_STAMPS)/eco_clock.done
	$(FLOW_LOCK) $(FLOW_TIME) eco_hold_plan $(FLOW_ORFS) ECO_STEP=plan run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_hold.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_hold_plan
	$(FLOW_LOCK) $(FLOW_TIME) eco_hold_route $(FLOW_ORFS) ECO_STEP=route run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_hold.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_hold_route
	@cp $< $@

# Transition fix on the routed database: swap the drivers of pins still over the limit on the
# extracted parasitics to a faster threshold voltage in place, which keeps every wire, or else size
# them up and route their nets again among the routed ones (flow/eco_slew.tcl).
# It reads the hold fix's database 5_2_route_hold.odb and writes 5_2_route.odb, so it can run
# again, and fill follows it.
$(FLOW_STAMPS)/eco_slew.done: $(FLOW_STAMPS)/eco_slew.key $(FLOW_STAMPS)/eco_hold.done
	$(FLOW_LOCK) $(FLOW_TIME) eco_slew_plan $(FLOW_ORFS) ECO_STEP=plan run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_slew.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_slew_plan
	$(FLOW_LOCK) $(FLOW_TIME) eco_slew_route $(FLOW_ORFS) ECO_STEP=route run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_slew.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_slew_route
	$(FLOW_LOCK) $(FLOW_TIME) eco_slew_count $(FLOW_ORFS) ECO_STEP=count run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_slew.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_slew_count
	$(FLOW_LOCK) $(FLOW_TIME) fill $(FLOW_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	@cp $< $@

# Repair on the routed database: extract, repair transitions, hold and setup, route every net again
# Not part of the build. On the third layout it took the routed design from 13 pins over the
# transition limit to 25, because the new routing differs from the one that the repair read
# (runs/signoff_lanes2.rst). It writes 5_route.odb, so run the route stage again after it.
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.key $(FLOW_STAMPS)/route.done
	$(FLOW_LOCK) $(FLOW_TIME) eco_repair $(FLOW_ORFS) ECO_STEP=repair run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_repair
	$(FLOW_LOCK) $(FLOW_TIME) eco_route $(FLOW_ORFS) ECO_STEP=route run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_route
	$(FLOW_LOCK) $(FLOW_TIME) eco_count $(FLOW_ORFS) ECO_STEP=count run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_count
	@cp $< $@

# Final database, report and GDS
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.key $(FLOW_STAMPS)/eco_slew.done
	$(FLOW_LOCK) $(FLOW_TIME) final $(FLOW_ORFS) clean_finish do-finish
	$(FLOW_LOCK) $(FLOW_TIME) gds $(FLOW_ORFS) do-gds
	@cp $< $@

# Report the clock trees of the final design, one session for each corner
# At the fast corner a macro that leads its earliest driver by less than the lead that the
# specification needs (Macro clock lead: about 49 ps) fails the report.
CLOCK_LEAD_MIN_FAST = 49
.PHONY: clock-report
clock-report: $(FLOW_STAMPS)/final.done
	@mkdir -p $(FLOW_WORK)/reports
	$(FLOW_SETTINGS) set -e; for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$$SLOW_LIB_FILES"; else libs="$$FAST_LIB_FILES"; fi; \
	  echo "clock-report: corner $$corner"; \
	  if [ $$corner = fast ]; then lead_min=$(CLOCK_LEAD_MIN_FAST); else lead_min=; fi; \
	  CLOCK_ODB=$(FLOW_RESULTS)/6_final.odb CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef CLOCK_CORNER=$$corner \
	    CLOCK_LEAD_MIN=$$lead_min \
	    CLOCK_LIBS="$$libs" CLOCK_REPORT=$(FLOW_WORK)/reports/clock_$$corner.txt \
	    $(FLOW_OPENROAD) -exit $(PROJECT_ROOT)/scripts/clock_report.tcl > $(FLOW_WORK)/reports/clock_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_WORK)/reports/clock_$$corner.log; exit 1; }; \
	done

# Show that the clock report fails on an unclocked macro and on a short lead
.PHONY: clock-report-test
clock-report-test: $(FLOW_STAMPS)/cts.done
	$(FLOW_SETTINGS) $(FLOW_ENV) $(PROJECT_ROOT)/tests/flow/clock_report_test.sh \
	  $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_WORK)/clock_report_test

# Leave the including makefile's default goal as it was
.DEFAULT_GOAL := $(FLOW_INCLUDER_GOAL)
