# Conduit-ICG build

FILTER_LANES ?= 2
SIGNOFF_CORES ?= 8
PYTHON ?= python3

export FILTER_LANES

include flow/flow.mk

.PHONY: all lint unit model-test bench trace-check ci early

all: place

# Lint the RTL with a stand-in for the ICG cell
lint:
	@mkdir -p build/lint
	@printf '%s\n' 'module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latch;' '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' 'endmodule' > build/lint/icg_stand_in.sv
	verilator --lint-only -Wall -Wno-fatal --top-module conduit_icg -GFILTER_LANES=$(FILTER_LANES) \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  rtl/macro_models/fakeregfile_128x64.sv build/lint/icg_stand_in.sv

# Run the unit benches of the RTL
unit:
	@set -e; for runner in tests/unit/run_filter_units.sh tests/unit/*/run.sh; do echo "unit: $$runner"; bash $$runner; done

# Test the reference model and the trace checker
model-test:
	$(PYTHON) -m pytest -q tests/model

# Run the top-level bench through the sign-off command
bench:
	signoff run signoff/conduit_icg.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/bench

# Replay every bench log against the Python reference model
trace-check: bench
	@set -e; for log in build/signoff/bench/bench/run.test=*.log; do \
	  echo "trace-check: $$log"; $(PYTHON) model/check_trace.py "$$log" --lanes $(FILTER_LANES); done

# Hold the placed design to its constraints and taps
early: place
	signoff run signoff/conduit_icg.toml --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# Everything that CI runs
# The benches run beside the flow, and the three checks of the placed design beside each other.
# The flow stages take FLOW_THREADS threads and the sign-off runs SIGNOFF_CORES jobs; output is
# kept together by target.
CI_JOBS ?= 4
ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target ci-checks

.PHONY: ci-checks
ci-checks: unit model-test bench trace-check place floorplan-check-test place-check-test route-check-test early

# Whole sign-off run of the final layout
full-signoff: final
	signoff run signoff/conduit_icg.toml -j $(SIGNOFF_CORES) --out build/signoff/full

# Layout to GDS, the sign-off command, the project's own scripts and the hand-off views
# Every step runs even when an earlier one fails, and the target fails if any of them did.
.PHONY: signoff full-signoff
signoff: final
	@failed=""; \
	for step in full-signoff clock-report reports gate-reset gate-scan handoff; do \
	  echo "signoff: make $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

include flow/reports.mk
include tests/gate/gate.mk
