# Conduit-ICG gate-level simulation

GATE_WORK = $(PROJECT_ROOT)/build/gate
GATE_SCRIPTS = $(PROJECT_ROOT)/tests/gate
GATE_SYNTH_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
GATE_ODB ?= $(FLOW_RESULTS)/6_final.odb
GATE_RECORD ?= $(FLOW_RECORDS)/scan_chains.txt
GATE_VT ?= LVT SLVT RVT
GATE_SCAN_EXTRA ?= 64
GATE_TIMEOUT ?= 900

GATE_NAME = $(basename $(notdir $(GATE_ODB)))
GATE_NETLIST = $(GATE_WORK)/$(GATE_NAME)/netlist.v
GATE_HAND_MODELS = $(PROJECT_ROOT)/tests/unit/state_filter/ICGx2_ASAP7_75t_L.sv \
	$(PROJECT_ROOT)/rtl/macro_models/fakeregfile_128x64.sv
GATE_ENV = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL

# Tools with their fixed arguments
GATE_MODELS = $(PYTHON) $(GATE_SCRIPTS)/cell_models.py --cells $(GATE_WORK)/cells.json \
	--library $(GATE_WORK)/cells.v --models $(GATE_HAND_MODELS)
GATE_RESET = $(PYTHON) $(GATE_SCRIPTS)/reset_check.py --rtl $(PROJECT_ROOT)/rtl/conduit_icg.sv \
	--timeout $(GATE_TIMEOUT)
GATE_TRACE = $(PYTHON) $(GATE_SCRIPTS)/scan_chains.py --cells $(GATE_WORK)/cells.json \
	$(if $(GATE_RECORD),--record $(GATE_RECORD))
GATE_SHIFT = $(PYTHON) $(GATE_SCRIPTS)/scan_shift.py --testbench $(GATE_SCRIPTS)/scan_shift_tb.sv \
	--extra $(GATE_SCAN_EXTRA) --timeout $(GATE_TIMEOUT)

.PHONY: gate-libraries gate-netlist gate-reset gate-scan gate-test

# Write cell models from the slow-corner Liberty files that the platform lists
gate-libraries:
	@mkdir -p $(GATE_WORK)
	@libraries=$$($(GATE_ENV) make --no-print-directory -s -f $(FLOW_HOME)/platforms/asap7/config.mk \
	  --eval 'gate-print: ; @echo $$(WC_NLDM_LIB_FILES)' PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  ASAP7_USE_VT="$(GATE_VT)" gate-print) && test -n "$$libraries" \
	  || { echo "gate: FAIL cannot list the Liberty files of the platform"; exit 1; }; \
	$(PYTHON) $(GATE_SCRIPTS)/liberty_models.py --verilog $(GATE_WORK)/cells.v \
	  --cells $(GATE_WORK)/cells.json $$libraries

# Write the netlist of the database and the models that it needs
gate-netlist: gate-libraries
	@test -f $(GATE_ODB) || { echo "gate: FAIL $(GATE_ODB) does not exist"; exit 1; }
	@mkdir -p $(GATE_WORK)/$(GATE_NAME)
	@rm -f $(GATE_NETLIST)
	GATE_ODB=$(GATE_ODB) GATE_NETLIST=$(GATE_NETLIST) openroad -no_init -exit \
	  $(GATE_SCRIPTS)/write_netlist.tcl > $(GATE_WORK)/$(GATE_NAME)/write_netlist.log 2>&1 \
	  || { tail -20 $(GATE_WORK)/$(GATE_NAME)/write_netlist.log; echo "gate: FAIL no netlist"; exit 1; }
	$(GATE_MODELS) --output $(GATE_WORK)/$(GATE_NAME)/models.v $(GATE_NETLIST)

# Reset from an all-unknown state, on the synthesized and on the placed or final netlist
gate-reset: gate-netlist
	@test -f $(GATE_SYNTH_NETLIST) || { echo "gate-reset: FAIL $(GATE_SYNTH_NETLIST) does not exist"; exit 1; }
	@mkdir -p $(GATE_WORK)/synth
	$(GATE_MODELS) --output $(GATE_WORK)/synth/models.v $(GATE_SYNTH_NETLIST)
	$(GATE_RESET) --work $(GATE_WORK)/synth/reset $(GATE_SYNTH_NETLIST) \
	  --models $(GATE_WORK)/synth/models.v $(GATE_HAND_MODELS)
	$(GATE_RESET) --work $(GATE_WORK)/$(GATE_NAME)/reset $(GATE_NETLIST) \
	  --models $(GATE_WORK)/$(GATE_NAME)/models.v $(GATE_HAND_MODELS)

# Trace every scan chain, then shift a pattern through all of them
gate-scan: gate-netlist
	$(GATE_TRACE) --output $(GATE_WORK)/$(GATE_NAME)/chains.json $(GATE_NETLIST)
	$(GATE_SHIFT) --chains $(GATE_WORK)/$(GATE_NAME)/chains.json --work $(GATE_WORK)/$(GATE_NAME)/shift \
	  $(GATE_NETLIST) --models $(GATE_WORK)/$(GATE_NAME)/models.v $(GATE_HAND_MODELS)

# Show both checks passing on the real netlists and failing on broken copies
gate-test: gate-netlist
	@test -f $(GATE_SYNTH_NETLIST) || { echo "gate-test: FAIL $(GATE_SYNTH_NETLIST) does not exist"; exit 1; }
	PYTHON="$(PYTHON)" GATE_WORK=$(GATE_WORK) GATE_TIMEOUT=$(GATE_TIMEOUT) \
	  GATE_HAND_MODELS="$(GATE_HAND_MODELS)" GATE_RTL=$(PROJECT_ROOT)/rtl/conduit_icg.sv \
	  $(GATE_SCRIPTS)/gate_test.sh $(GATE_SYNTH_NETLIST) $(GATE_NETLIST) $(GATE_WORK)/gate_test
