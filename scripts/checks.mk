# SCAN, UNKNOWN STATE AND RESET CHECKS
CHECKS_DIR    ?= $(WORK_HOME)/checks
SYNTH_NETLIST ?= $(RESULTS)/1_2_yosys.v

.PHONY: scan-sim scan-sim-fault xcheck xcheck-fault xbench xbench-fault reset-align reset-align-fault

scan-sim:
	$(PYTHON) scripts/scan_sim.py --odb $(PLACED_ODB) --work $(CHECKS_DIR)/scan_sim

scan-sim-fault:
	$(PYTHON) scripts/scan_sim_fault.py --odb $(PLACED_ODB) --work $(CHECKS_DIR)/scan_sim_fault

xcheck:
	$(PYTHON) scripts/xcheck.py --work $(CHECKS_DIR)/xcheck

# result_chain with count_q left out of its reset, so chain_in_ready stays unknown.
xcheck-fault:
	mkdir -p $(CHECKS_DIR)/xcheck_fault
	! $(PYTHON) scripts/xcheck.py --work $(CHECKS_DIR)/xcheck_fault \
		--replace rtl/result_chain.sv=tests/cases/checks/result_chain_count_unreset.sv \
		> $(CHECKS_DIR)/xcheck_fault/check.txt
	cat $(CHECKS_DIR)/xcheck_fault/check.txt
	grep -q "^CHECK xcheck FAIL chain_in_ready is x" $(CHECKS_DIR)/xcheck_fault/check.txt

# FOUR-STATE BENCH
# Runs of the bench under Icarus Verilog, where an undriven or unreset bit is x
# at the ports: head and workload carry classification records from the whole
# convolution, reset resets each domain in turn, and ahb covers the register
# bus.
XBENCH_TESTS ?= head workload reset ahb

xbench:
	$(PYTHON) scripts/xbench.py --work $(CHECKS_DIR)/xbench $(addprefix --test ,$(XBENCH_TESTS))

# requant with its zero multiple undriven, which reads 0 in Verilator's two
# states and x in four, so every class field of head's records is unknown.
xbench-fault:
	mkdir -p $(CHECKS_DIR)/xbench_fault
	sed -f tests/cases/checks/requant_multiple0_undriven.sed rtl/requant.sv > $(CHECKS_DIR)/xbench_fault/requant.sv
	test "$$(diff rtl/requant.sv $(CHECKS_DIR)/xbench_fault/requant.sv | grep -c '^[<>]')" = 1
	! $(PYTHON) scripts/xbench.py --work $(CHECKS_DIR)/xbench_fault --test head \
		--replace rtl/requant.sv=$(CHECKS_DIR)/xbench_fault/requant.sv > $(CHECKS_DIR)/xbench_fault/check.txt
	cat $(CHECKS_DIR)/xbench_fault/check.txt
	grep -q "^CHECK xbench FAIL head: .*record with unknown bits delivered" $(CHECKS_DIR)/xbench_fault/check.txt

reset-align:
	$(PYTHON) scripts/reset_align.py --netlist $(SYNTH_NETLIST) --work $(CHECKS_DIR)/reset_align

reset-align-fault:
	PYTHON=$(PYTHON) bash scripts/reset_align_fault.sh $(SYNTH_NETLIST) $(CHECKS_DIR)/reset_align_fault
