# HAND-OFF VIEWS
VIEWS_DIR    ?= build/views
VIEWS_WORK    = $(VIEWS_DIR)/work
VIEW_STEM     = $(VIEWS_DIR)/$(DESIGN)
VIEW_CORNERS  = SS TT FF
VIEW_MODES    = func shift
VIEW_OPENROAD = nice -n 10 openroad -no_init -no_splash -threads 4 -exit
VIEW_PYTHON   = $${PYTHON_EXE:-python3}
VIEW_GDS      = $(dir $(FINAL_ODB))6_final.gds

# The sign-off modes read these files in this order.
VIEW_SDC_func  = constraints/func.sdc constraints/flow.sdc
VIEW_SDC_shift = constraints/shift.sdc

# CORNERS
# As in sign-off: the platform's SS, TT and FF libraries in the flavours that
# the flow uses, the SRAM libraries, which are typical only, at every corner,
# and one set of extraction rules. The lists are asked of the flow when a
# recipe runs.
VIEW_KIT_LIBS_SS = WC_NLDM_LIB_FILES
VIEW_KIT_LIBS_TT = TC_NLDM_LIB_FILES
VIEW_KIT_LIBS_FF = BC_NLDM_LIB_FILES
VIEW_PLATFORM    = $(FLOW_HOME)/platforms/asap7
VIEW_MENDED      = $(VIEWS_WORK)/liberty
view_setting     = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')
view_libs        = VIEW_LIBS="$(call view_setting,$(VIEW_KIT_LIBS_$(1))) $(call view_setting,ADDITIONAL_LIBS)" \
	VIEW_MENDED=$(VIEW_MENDED)

# SOURCE DATABASE
# The views are rebuilt whenever FINAL_ODB names another database.
$(VIEWS_WORK)/source: FORCE
	mkdir -p $(@D)
	echo "$(abspath $(FINAL_ODB))" | cmp -s - $@ || echo "$(abspath $(FINAL_ODB))" > $@

.PHONY: FORCE views liberty-check liberty-check-fault abutment-check abutment-check-fault
FORCE:

VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).lib)
VIEW_SPEF    = $(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).spef)
VIEW_SDC     = $(foreach mode,$(VIEW_MODES),$(VIEW_STEM)_$(mode).sdc)

views: $(VIEW_STEM).gds $(VIEW_STEM).odb $(VIEW_STEM).lef $(VIEW_STEM).v $(VIEW_SPEF) $(VIEW_SDC) $(VIEW_LIBERTY)
	@ls -l $^

# LAYOUT AND DATABASE
$(VIEW_STEM).gds: $(VIEWS_WORK)/source $(FINAL_ODB)
	cp $(VIEW_GDS) $@

$(VIEW_STEM).odb: $(VIEWS_WORK)/source $(FINAL_ODB)
	cp $(FINAL_ODB) $@

# ABSTRACT, NETLIST AND PARASITICS
# One session writes them all. Every corner shares the one SPEF, because the
# platform has one set of extraction rules.
$(VIEWS_WORK)/physical.done: $(VIEWS_WORK)/source $(FINAL_ODB) scripts/write_views_physical.tcl
	mkdir -p $(VIEWS_WORK)
	VIEW_DB=$(FINAL_ODB) VIEW_ABSTRACT_FULL=$(VIEWS_WORK)/abstract_full.lef \
		VIEW_ABSTRACT_EXACT=$(VIEWS_WORK)/abstract_exact.lef VIEW_NETLIST=$(VIEW_STEM).v \
		VIEW_SPEF=$(VIEW_STEM)_SS.spef VIEW_PLATFORM_RC=$(VIEW_PLATFORM)/setRC.tcl \
		VIEW_RCX_RULES=$(VIEW_PLATFORM)/rcx_patterns.rules \
		$(VIEW_OPENROAD) scripts/write_views_physical.tcl > $(VIEWS_WORK)/physical.log 2>&1
	grep -q '^\*D_NET' $(VIEW_STEM)_SS.spef
	touch $@

$(VIEW_STEM).v $(VIEW_STEM)_SS.spef: $(VIEWS_WORK)/physical.done

$(VIEW_STEM)_TT.spef $(VIEW_STEM)_FF.spef: $(VIEW_STEM)_SS.spef
	cp $< $@

$(VIEW_STEM).lef: $(VIEWS_WORK)/physical.done scripts/write_views_abstract.py
	$(VIEW_PYTHON) scripts/write_views_abstract.py $(VIEWS_WORK)/abstract_full.lef \
		$(VIEWS_WORK)/abstract_exact.lef $@ > $(VIEWS_WORK)/abstract.log || { cat $(VIEWS_WORK)/abstract.log; exit 1; }

# SDC
# The constraints as the sign-off modes read them on this layout, written out
# at SS with the port delays' reference registers resolved.
$(VIEW_STEM)_%.sdc: $(VIEWS_WORK)/source $(FINAL_ODB) $(VIEW_STEM)_SS.spef scripts/write_views_timing.tcl \
		constraints/%.sdc constraints/flow.sdc scripts/read_view_libraries.tcl
	$(call view_libs,SS) VIEW_DB=$(FINAL_ODB) VIEW_SPEF=$(VIEW_STEM)_SS.spef \
		VIEW_SDC="$(VIEW_SDC_$*)" VIEW_SDC_OUT=$@ \
		$(VIEW_OPENROAD) scripts/write_views_timing.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1
	test -s $@

# LIBERTY
# write_timing_model counts the port's driving cell into every arc, and the
# port's load into every output arc, whose table adds the driver's delay into
# that load once more. The model is therefore written from the functional
# constraints without set_driving_cell and set_load, and checked against them
# with the loads kept. Each corner has a session of its own, since with
# several corners loaded every view gets the slow clock-to-output delays.
VIEW_CHECK_SDC = $(VIEWS_WORK)/func_undriven.sdc
VIEW_MODEL_SDC = $(VIEWS_WORK)/func_model.sdc

$(VIEW_CHECK_SDC): $(VIEW_SDC_func)
	mkdir -p $(@D)
	cat $^ | sed '/^\s*set_driving_cell\b/d' > $@
	! grep -n 'set_driving_cell' $@

$(VIEW_MODEL_SDC): $(VIEW_CHECK_SDC)
	sed '/^\s*set_load\b/d' $< > $@
	! grep -n 'set_load' $@

define view_liberty_rule
$(VIEW_STEM)_$(1).lib: $(VIEWS_WORK)/source $(FINAL_ODB) $(VIEW_STEM)_$(1).spef $(VIEW_MODEL_SDC) \
		scripts/write_views_timing.tcl scripts/read_view_libraries.tcl
	$$(call view_libs,$(1)) VIEW_DB=$(FINAL_ODB) VIEW_SPEF=$(VIEW_STEM)_$(1).spef \
		VIEW_SDC=$(VIEW_MODEL_SDC) VIEW_LIBERTY=$$@ VIEW_LIBRARY=$(DESIGN)_$(1) VIEW_CELL=$(DESIGN) \
		$(VIEW_OPENROAD) scripts/write_views_timing.tcl > $(VIEWS_WORK)/liberty_$(1).log 2>&1
	test -s $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_liberty_rule,$(corner))))

# LIBERTY CHECK
# Each corner's arcs against the routed block's timing at that corner, with
# the view's own SPEF and the undriven functional constraints.
VIEW_CHECK = $(VIEWS_WORK)/check

define view_timer_rule
$(VIEW_CHECK)/timer_$(1).tsv: $(VIEWS_WORK)/source $(FINAL_ODB) $(VIEW_STEM)_$(1).spef $(VIEW_CHECK_SDC) \
		scripts/liberty_check.tcl scripts/read_view_libraries.tcl
	mkdir -p $(VIEW_CHECK)
	$$(call view_libs,$(1)) CHECK_DB=$(FINAL_ODB) CHECK_SPEF=$(VIEW_STEM)_$(1).spef \
		CHECK_SDC=$(VIEW_CHECK_SDC) CHECK_OUT=$$@ \
		$(VIEW_OPENROAD) scripts/liberty_check.tcl > $(VIEW_CHECK)/timer_$(1).log 2>&1 || \
		{ echo "CHECK liberty $(1) FAIL the timing run stopped, see $(VIEW_CHECK)/timer_$(1).log"; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timer_rule,$(corner))))

VIEW_TIMER = $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/timer_$(corner).tsv)

liberty-check: $(VIEW_LIBERTY) $(VIEW_TIMER)
	$(PYTHON) scripts/liberty_check.py \
		$(foreach corner,$(VIEW_CORNERS),--view $(corner)=$(VIEW_STEM)_$(corner).lib \
		--timer $(corner)=$(VIEW_CHECK)/timer_$(corner).tsv) > $(VIEW_CHECK)/liberty_check.log; \
		status=$$?; cat $(VIEW_CHECK)/liberty_check.log; exit $$status

# A copy of the SS view with one arc moved 20 ps away from the timer must
# fail on that arc, and a missing view must fail. The arc is one that agreed
# within 5 ps before, so that the shift alone fails it.
VIEW_FAULT = $(VIEWS_WORK)/fault

liberty-check-fault: $(VIEW_STEM)_SS.lib $(VIEW_CHECK)/timer_SS.tsv
	mkdir -p $(VIEW_FAULT)
	-$(PYTHON) scripts/liberty_check.py --view SS=$(VIEW_STEM)_SS.lib --timer SS=$(VIEW_CHECK)/timer_SS.tsv \
		--arcs $(VIEW_FAULT)/arcs_SS.tsv > $(VIEW_FAULT)/liberty_original.log
	$(PYTHON) tests/cases/views/shift_liberty_arc.py $(VIEW_STEM)_SS.lib $(VIEW_FAULT)/shifted_SS.lib \
		--arcs $(VIEW_FAULT)/arcs_SS.tsv --ps 20 --chosen $(VIEW_FAULT)/shifted_arc.txt
	! $(PYTHON) scripts/liberty_check.py --view SS=$(VIEW_FAULT)/shifted_SS.lib --timer SS=$(VIEW_CHECK)/timer_SS.tsv \
		--arcs $(VIEW_FAULT)/arcs_shifted.tsv > $(VIEW_FAULT)/liberty_shifted.log
	grep '^CHECK liberty SS FAIL' $(VIEW_FAULT)/liberty_shifted.log
	awk -F'\t' 'NR == FNR { measure = $$1; pin = $$2; edge = $$3; next } \
		$$2 == measure && $$3 == pin && $$5 == edge && $$8 > 10 { found = 1; print "shifted arc:", $$0 } \
		END { exit !found }' $(VIEW_FAULT)/shifted_arc.txt $(VIEW_FAULT)/arcs_shifted.tsv
	! $(PYTHON) scripts/liberty_check.py --view SS=$(VIEW_FAULT)/missing_SS.lib \
		--timer SS=$(VIEW_CHECK)/timer_SS.tsv > $(VIEW_FAULT)/liberty_missing.log
	grep '^CHECK liberty SS FAIL no view' $(VIEW_FAULT)/liberty_missing.log
	@echo "liberty check failed on the shifted arc and on a missing view, as it must"

# ABUTMENT CHECK
abutment-check: $(VIEW_STEM).lef
	mkdir -p $(VIEW_CHECK)
	$(VIEW_PYTHON) scripts/abutment_check.py $< > $(VIEW_CHECK)/abutment_check.log; \
		status=$$?; cat $(VIEW_CHECK)/abutment_check.log; exit $$status

# A copy of the abstract with chain_out_data[17] one M4 track higher must fail.
abutment-check-fault: $(VIEW_STEM).lef
	mkdir -p $(VIEW_FAULT)
	$(VIEW_PYTHON) tests/cases/views/move_lef_pin.py $< $(VIEW_FAULT)/moved_pin.lef \
		--pin 'chain_out_data[17]' --dy 0.048
	! $(VIEW_PYTHON) scripts/abutment_check.py $(VIEW_FAULT)/moved_pin.lef > $(VIEW_FAULT)/abutment_moved.log
	cat $(VIEW_FAULT)/abutment_moved.log
	grep -q '^CHECK abutment FAIL' $(VIEW_FAULT)/abutment_moved.log
	grep -q '^problem chain_out_data\[17\] .* at y ' $(VIEW_FAULT)/abutment_moved.log
	@echo "abutment check failed on the moved pin, as it must"

# CLOCK INSERTION AT THE PORT REGISTERS
# Each corner is timed in a session of its own with the flow's final SDC,
# driving cells included. The tables are no hand-off view, so views leaves
# them out.
VIEW_FINAL_SDC = $(dir $(FINAL_ODB))6_final.sdc
VIEW_INSERTION = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/insertion_$(corner).tsv)

.PHONY: port-insertion port-insertion-fault

# Arguments: corner, SPEF, SDC, table, log.
port_insertion = $(call view_libs,$(1)) INSERTION_CORNER=$(1) INSERTION_DB=$(FINAL_ODB) \
	INSERTION_SPEF=$(2) INSERTION_SDC=$(3) INSERTION_OUT=$(4) \
	$(VIEW_OPENROAD) scripts/port_insertion.tcl > $(5) 2>&1

define view_insertion_rule
$(VIEWS_WORK)/insertion_$(1).tsv: $(VIEWS_WORK)/source $(FINAL_ODB) $(VIEW_STEM)_$(1).spef $(VIEW_FINAL_SDC) \
		scripts/port_insertion.tcl scripts/read_view_libraries.tcl
	rm -f $$@
	$$(call port_insertion,$(1),$(VIEW_STEM)_$(1).spef,$(VIEW_FINAL_SDC),$$@,$(VIEWS_WORK)/insertion_$(1).log) || \
		{ grep '^CHECK port_insertion' $(VIEWS_WORK)/insertion_$(1).log || \
		echo "CHECK port_insertion FAIL $(1) no verdict, see $(VIEWS_WORK)/insertion_$(1).log"; exit 1; }
	grep '^CHECK port_insertion PASS' $(VIEWS_WORK)/insertion_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_insertion_rule,$(corner))))

port-insertion: $(VIEW_INSERTION)
	@printf '%-6s %-17s %-9s %6s %8s %8s %8s\n' corner group clock pins min mean max
	@awk -F'\t' 'FNR > 1 { printf "%-6s %-17s %-9s %6d %8.1f %8.1f %8.1f\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7 }' $^

# The SS measurement must fail with a missing SPEF, with a SPEF that leaves
# out one clock leaf net, and with the final SDC stripped of its clocks, where
# every group is empty.
port-insertion-fault: $(VIEW_STEM)_SS.spef $(VIEW_FINAL_SDC)
	mkdir -p $(VIEW_FAULT)
	cd $(VIEW_FAULT) && rm -f insertion_*
	! $(call port_insertion,SS,$(VIEW_FAULT)/missing.spef,$(VIEW_FINAL_SDC),$(VIEW_FAULT)/insertion_missing.tsv,$(VIEW_FAULT)/insertion_missing.log)
	grep '^CHECK port_insertion FAIL SS cannot read .*missing\.spef' $(VIEW_FAULT)/insertion_missing.log
	$(PYTHON) tests/cases/clock/drop_spef_net.py $(VIEW_STEM)_SS.spef $(VIEW_FAULT)/insertion_dropped.spef \
		--name-file $(VIEW_FAULT)/insertion_dropped_net.txt
	! $(call port_insertion,SS,$(VIEW_FAULT)/insertion_dropped.spef,$(VIEW_FINAL_SDC),$(VIEW_FAULT)/insertion_dropped.tsv,$(VIEW_FAULT)/insertion_dropped.log)
	grep '^CHECK port_insertion FAIL SS 1 driven nets without parasitics' $(VIEW_FAULT)/insertion_dropped.log
	rm -f $(VIEW_FAULT)/insertion_dropped.spef
	grep -E '^(set_driving_cell|set_load) ' $(VIEW_FINAL_SDC) > $(VIEW_FAULT)/insertion_no_clock.sdc
	! grep -E 'create_clock|get_clocks' $(VIEW_FAULT)/insertion_no_clock.sdc
	! $(call port_insertion,SS,$(VIEW_STEM)_SS.spef,$(VIEW_FAULT)/insertion_no_clock.sdc,$(VIEW_FAULT)/insertion_no_clock.tsv,$(VIEW_FAULT)/insertion_no_clock.log)
	grep '^CHECK port_insertion FAIL SS west_end is empty' $(VIEW_FAULT)/insertion_no_clock.log
	grep '^CHECK port_insertion FAIL SS fab_clk_all is empty' $(VIEW_FAULT)/insertion_no_clock.log
	test ! -e $(VIEW_FAULT)/insertion_no_clock.tsv
	@echo "port insertion failed on the missing SPEF, the dropped net and the SDC without clocks, as it must"
