FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

DESIGN        = cromarty_mtc
FLOW_CONFIG  ?= $(CURDIR)/flow/config.mk
WORK_HOME    ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
RESULTS       = $(WORK_HOME)/results/asap7/$(DESIGN)/$(FLOW_VARIANT)
REPORTS       = $(WORK_HOME)/reports/asap7/$(DESIGN)/$(FLOW_VARIANT)
PYTHON       ?= python3

# The platform sets DONT_USE_CELLS itself, so the list is given on the command
# line. DFFHQx4 has no scan twin, and the swap to SDFH needs the QN flops.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

PLACED_ODB ?= $(RESULTS)/3_place.odb
FLOW_CHECKS ?= $(REPORTS)/flow_checks.rpt

# The layout that sign-off judges: the timing ECO's (eco) or the flow's own
# (base). Every target that reads a finished layout (views, own checks, port
# insertion, pictures) takes it from FINAL_ODB, which follows this choice.
SIGNOFF_LAYOUT ?= eco
FINAL_ODB ?= $(WORK_HOME)/results/asap7/$(DESIGN)/$(SIGNOFF_LAYOUT)/6_final.odb

.PHONY: synth cell-count floorplan place flow-checks flow-checks-fault check-floorplan \
	check-floorplan-fault early ci clean-flow cts route finish eco eco-run signoff own-checks power-sources \
	layout-png layout-png-final

# SYNTHESIS
synth:
	$(ORFS) synth
	$(MAKE) --no-print-directory cell-count

cell-count:
	$(PYTHON) scripts/cell_count.py $(RESULTS)/1_2_yosys.v --out $(WORK_HOME)/cell_count.txt

# FLOORPLAN AND PLACEMENT
floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# CLOCK TREE, ROUTING AND GDS
cts: place
	$(ORFS) cts

# With glibc's allocator the detailed router keeps what its workers free, and
# held 38 to 44 GB at 8 threads from its first iteration on (a malloc_trim on
# the running router returned 18 GB of 40.6). Under jemalloc the same routing
# fell back to 4.5 GB after iteration 0, with the same violations, so the
# other steps of a run fit beside it. Its own peak inside iteration 0 stays at
# 37 GB.
ROUTE_MALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

route: cts
	@test -f $(ROUTE_MALLOC) || { echo "route: $(ROUTE_MALLOC) is missing (Debian package libjemalloc2)"; exit 1; }
	LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) route

finish: route
	$(ORFS) finish

# TIMING ECO
# Threshold-voltage swaps on the routed database with the flow's final SPEF,
# written as the fill stage of the eco variant, whose final report and GDS the
# flow then makes. A swap keeps every pin and wire. Where hold is missed, or
# slew after the swaps, the ECO adds buffers and the block is routed again
# under jemalloc.
ECO_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN)/eco

eco: finish
	@if [ -f $(ECO_RESULTS)/6_final.odb ] && [ $(ECO_RESULTS)/6_final.odb -nt $(RESULTS)/6_final.odb ] \
		&& [ $(ECO_RESULTS)/6_final.odb -nt flow/eco.tcl ] \
		&& [ $(ECO_RESULTS)/6_final.odb -nt flow/eco_route.tcl ]; then \
		echo "eco: $(ECO_RESULTS)/6_final.odb is newer than its inputs"; \
	else \
		$(MAKE) --no-print-directory eco-run; \
	fi

eco-run:
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_in.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_in.sdc
	cp $(RESULTS)/6_final.spef $(ECO_RESULTS)/5_eco_in.spef
	rm -f $(ECO_RESULTS)/5_eco_reroute.odb $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco
	if [ -f $(ECO_RESULTS)/5_eco_reroute.odb ]; then \
		LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
			RUN_LOG_NAME_STEM=5_eco_route; \
	fi
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# SIGN-OFF
# The whole flow to GDS, the project's own checks on the result, then every
# check of the sign-off command in both modes. A failing own check does not
# stop the sign-off run, and either failure fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
# SIGNOFF_LAYOUT=base judges the flow's own layout, without the ECO.
SIGNOFF_FLAGS  ?=
signoff: $(if $(filter eco,$(SIGNOFF_LAYOUT)),eco,finish)
	status=0; \
	FINAL_ODB=$(WORK_HOME)/results/asap7/$(DESIGN)/$(SIGNOFF_LAYOUT)/6_final.odb \
		bash scripts/own_checks.sh || status=1; \
	signoff run signoff/$(DESIGN).toml -D layout=$(SIGNOFF_LAYOUT) $(SIGNOFF_FLAGS) \
		--out build/signoff || status=1; \
	exit $$status

own-checks:
	bash scripts/own_checks.sh

# The IR-drop feed points in the sign-off configuration must be the crossings
# of this layout's M7 straps with the chip's assumed M8 straps.
power-sources:
	openroad -python -no_init -no_splash -exit scripts/power_sources.py -- \
		$(PLACED_ODB) signoff/$(DESIGN).toml

power-sources-write:
	openroad -python -no_init -no_splash -exit scripts/power_sources.py -- \
		$(PLACED_ODB) signoff/$(DESIGN).toml --write

# A configuration whose VDD points are dropped must fail the comparison.
power-sources-fault:
	mkdir -p build/pd/fault
	sed 's/^sources.VDD = .*/sources.VDD = []/' signoff/$(DESIGN).toml > build/pd/fault/sources.toml
	! openroad -python -no_init -no_splash -exit scripts/power_sources.py -- \
		$(PLACED_ODB) build/pd/fault/sources.toml > build/pd/fault/power_sources.log 2>&1
	grep "^CHECK power_sources FAIL" build/pd/fault/power_sources.log

# CHECKS
flow-checks:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=flow_checks \
		CHECK_ODB=$(PLACED_ODB) CHECK_REPORT=$(FLOW_CHECKS) $(if $(CHECK_SDC),SDC_FILE=$(CHECK_SDC))

check-floorplan:
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
		--placed $(PLACED_ODB) --synth $(RESULTS)/1_synth.odb \
		--config $(FLOW_CONFIG) --flow-checks $(FLOW_CHECKS)

check-floorplan-fault:
	bash scripts/check_floorplan_fault.sh $(PLACED_ODB) $(RESULTS)/1_synth.odb $(FLOW_CHECKS)

# A constraint that names a missing port must fail the flow checks.
flow-checks-fault:
	mkdir -p build/pd/fault
	cp constraints/flow.sdc build/pd/fault/unmatched.sdc
	echo 'set_input_delay 100 -clock core_clk [get_ports patch_strobe]' >> build/pd/fault/unmatched.sdc
	! $(MAKE) --no-print-directory flow-checks CHECK_SDC=$(CURDIR)/build/pd/fault/unmatched.sdc \
		FLOW_CHECKS=$(CURDIR)/build/pd/fault/flow_checks.rpt
	grep "^CHECK sdc_names FAIL .*patch_strobe" build/pd/fault/flow_checks.rpt

early:
	signoff run signoff/$(DESIGN).toml --early $(PLACED_ODB) --out build/signoff_early

test:
	bash scripts/test.sh

ci:
	bash .ci/run

-include scripts/checks.mk scripts/clock_checks.mk scripts/views.mk scripts/picture.mk

# LAYOUT PICTURE
layout-png:
	ODB=$(PLACED_ODB) TSV=$(WORK_HOME)/placement.tsv openroad -no_init -no_splash -exit scripts/dump_placement.tcl
	$${PYTHON_EXE:-python3} scripts/layout_png.py $(WORK_HOME)/placement.tsv $(WORK_HOME)/placement.png

# The routed layout from the final GDS, with the platform's layer colours.
FINAL_GDS ?= $(dir $(FINAL_ODB))6_final.gds
layout-png-final:
	$${PYTHON_EXE:-python3} scripts/gds_png.py $(FINAL_GDS) \
		$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(WORK_HOME)/final.png

clean-flow:
	rm -rf $(RESULTS) $(REPORTS) $(WORK_HOME)/logs/asap7/$(DESIGN)/$(FLOW_VARIANT) \
		$(WORK_HOME)/objects/asap7/$(DESIGN)/$(FLOW_VARIANT)
