# Conduit-ICG reports and hand-off views

REPORTS_INCLUDER_GOAL := $(.DEFAULT_GOAL)
REPORTS_DIR ?= $(FLOW_WORK)/reports
HANDOFF_DIR ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK ?= $(REPORTS_DIR)/handoff
REPORTS_TEST_DIR ?= $(PROJECT_ROOT)/build/reports_test

REPORT_ODB ?= $(FLOW_RESULTS)/6_final.odb
REPORT_SPEF ?= $(FLOW_RESULTS)/6_final.spef
REPORT_GDS ?= $(FLOW_RESULTS)/6_final.gds
REPORT_SYNTH ?= $(FLOW_RESULTS)/1_synth.odb

# Point the tests at an earlier database, such as 5_1_grt.odb, to run them before the final one exists.
# Without a SPEF of that database, the timing test estimates its parasitics. The clock-wire test needs
# global-route guides at least, so on 4_1_cts.odb only the cell and timing tests can pass.
REPORTS_TEST_ODB ?= $(REPORT_ODB)
REPORTS_TEST_SPEF ?= $(if $(filter $(REPORT_ODB),$(REPORTS_TEST_ODB)),$(REPORT_SPEF))

# Keep to three threads beside the flow runs
REPORT_OPENROAD = $(FLOW_ENV) OMP_NUM_THREADS=3 openroad -no_init -threads 3

# Read the flow settings into a file of our own, so that the flow's own copy is left alone
report_settings = mkdir -p $(1) && $(FLOW_ORFS) -s $(addprefix print-,$(FLOW_SETTING_NAMES)) \
	| sed -n "s/^\([A-Z_]*\): \(.*\)/export \1='\2'/p" > $(1)/settings.sh && . $(1)/settings.sh &&

# Stop when an input is missing
need_files = for file in $(1); do \
	  if [ ! -s $$file ]; then echo "$@: missing input $$file"; exit 1; fi; done

.PHONY: reports handoff reports-test

# Cell, clock-wire and timing reports of the final database
reports:
	@$(call need_files,$(REPORT_ODB) $(REPORT_SPEF))
	@$(call report_settings,$(REPORTS_DIR)) failed=0; \
	echo "reports: cells and utilization"; \
	CELL_ODB=$(REPORT_ODB) CELL_SYNTH_ODB=$(REPORT_SYNTH) CELL_REPORT=$(REPORTS_DIR)/cells.txt \
	  $(REPORT_OPENROAD) -python -exit $(PROJECT_ROOT)/scripts/cell_report.py > $(REPORTS_DIR)/cells.log 2>&1 \
	  || { tail -5 $(REPORTS_DIR)/cells.log; failed=1; }; \
	echo "reports: clock wires"; \
	CLOCK_ODB=$(REPORT_ODB) CLOCK_WIRE_REPORT=$(REPORTS_DIR)/clock_wires.txt \
	  $(REPORT_OPENROAD) -exit $(PROJECT_ROOT)/scripts/clock_wires.tcl > $(REPORTS_DIR)/clock_wires.log 2>&1 \
	  || { tail -5 $(REPORTS_DIR)/clock_wires.log; failed=1; }; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$$SLOW_LIB_FILES"; else libs="$$FAST_LIB_FILES"; fi; \
	  for mode in func shift; do \
	    echo "reports: timing, mode $$mode, corner $$corner"; \
	    TIMING_ODB=$(REPORT_ODB) TIMING_SPEF=$(REPORT_SPEF) TIMING_CORNER=$$corner TIMING_MODE=$$mode \
	      TIMING_LIBS="$$libs" TIMING_REPORT=$(REPORTS_DIR)/timing_$${mode}_$$corner.txt \
	      $(REPORT_OPENROAD) -exit $(PROJECT_ROOT)/scripts/timing_report.tcl \
	      > $(REPORTS_DIR)/timing_$${mode}_$$corner.log 2>&1; \
	    status=$$?; grep -h "timing: summary\|FAIL\|ERROR" $(REPORTS_DIR)/timing_$${mode}_$$corner.log; \
	    [ $$status -eq 0 ] || failed=1; \
	  done; \
	done; \
	grep -h "^Summary\|^FAIL\|^ERROR" $(REPORTS_DIR)/timing_func_slow.txt $(REPORTS_DIR)/timing_shift_slow.txt \
	  $(REPORTS_DIR)/timing_func_fast.txt $(REPORTS_DIR)/timing_shift_fast.txt > $(REPORTS_DIR)/timing_summary.txt; \
	if [ $$failed -ne 0 ]; then echo "reports: FAILED, see $(REPORTS_DIR)"; exit 1; fi; \
	echo "reports: passed, reports in $(REPORTS_DIR)"

# Hand-off views, each corner's timing model in a session of its own
HANDOFF_VIEWS_RUN = $(REPORT_OPENROAD) -exit $(PROJECT_ROOT)/scripts/handoff_views.tcl
handoff:
	@$(call need_files,$(REPORT_ODB) $(REPORT_SPEF) $(REPORT_GDS))
	@$(call report_settings,$(HANDOFF_WORK)) set -e; \
	mkdir -p $(HANDOFF_DIR); \
	rm -f $(addprefix $(HANDOFF_DIR)/conduit_icg,.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc .views.txt); \
	cp $(REPORT_GDS) $(HANDOFF_DIR)/conduit_icg.gds; \
	cp $(REPORT_SPEF) $(HANDOFF_DIR)/conduit_icg_slow.spef; \
	cp $(REPORT_SPEF) $(HANDOFF_DIR)/conduit_icg_fast.spef; \
	export HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_ODB=$(REPORT_ODB) HANDOFF_SPEF=$(REPORT_SPEF); \
	for step in "slow func liberty lef verilog" "fast func liberty" "slow func sdc" "slow shift sdc"; do \
	  set -- $$step; corner=$$1; mode=$$2; shift 2; \
	  if [ $$corner = slow ]; then libs="$$SLOW_LIB_FILES"; else libs="$$FAST_LIB_FILES"; fi; \
	  log=$(HANDOFF_WORK)/views_$${corner}_$${mode}_$$(echo $$* | tr ' ' _).log; \
	  echo "handoff: $$* of the $$corner corner, mode $$mode"; \
	  HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_LIBS="$$libs" HANDOFF_VIEWS="$$*" \
	    $(HANDOFF_VIEWS_RUN) > $$log 2>&1 || { grep "ERROR" $$log; tail -5 $$log; exit 1; }; \
	done; \
	HANDOFF_VIEWS=check $(HANDOFF_VIEWS_RUN) > $(HANDOFF_WORK)/check.log 2>&1 \
	  || { grep "handoff:" $(HANDOFF_WORK)/check.log; exit 1; }; \
	grep "handoff:" $(HANDOFF_WORK)/check.log

# Show each check failing on a broken input and passing on the good one
reports-test:
	@$(call need_files,$(REPORTS_TEST_ODB) $(REPORT_SYNTH) $(REPORTS_TEST_SPEF))
	@$(call report_settings,$(REPORTS_TEST_DIR)) failed=0; \
	$(FLOW_ENV) OMP_NUM_THREADS=3 $(PROJECT_ROOT)/tests/flow/cell_report_test.sh $(REPORTS_TEST_ODB) $(REPORT_SYNTH) \
	  $(REPORTS_TEST_DIR)/cell_report || failed=1; \
	$(FLOW_ENV) OMP_NUM_THREADS=3 $(PROJECT_ROOT)/tests/flow/clock_wires_test.sh $(REPORTS_TEST_ODB) \
	  $(REPORTS_TEST_DIR)/clock_wires || failed=1; \
	$(FLOW_ENV) OMP_NUM_THREADS=3 $(PROJECT_ROOT)/tests/flow/timing_report_test.sh $(REPORTS_TEST_ODB) "$(REPORTS_TEST_SPEF)" \
	  $(REPORTS_TEST_DIR)/timing_report || failed=1; \
	if [ $$failed -ne 0 ]; then echo "reports-test: FAILED"; exit 1; fi; \
	echo "reports-test: passed"

# Leave the including makefile's default goal as it was
.DEFAULT_GOAL := $(REPORTS_INCLUDER_GOAL)
