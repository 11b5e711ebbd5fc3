# CLOCK TREE AND THRESHOLD VOLTAGE CHECKS
CLOCK_DB            ?= $(RESULTS)/4_cts.odb
CLOCK_SDC           ?= $(basename $(CLOCK_DB)).sdc
CLOCK_SPEF          ?= $(basename $(CLOCK_DB)).spef
VT_DB               ?= $(FINAL_ODB)
CLOCK_CHECK_REPORTS ?= $(REPORTS)/checks
CLOCK_CHECK_FAULTS  ?= $(WORK_HOME)/faults/clock
CLOCK_CHECK_OPENROAD = openroad -no_init -no_splash -threads 2 -exit

# The Liberty list is the flow's own, as the platform expands it for CORNERS.
CLOCK_FLOW_SETTING = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')
CLOCK_CHECK_ENV = SLOW_LIB_FILES="$(call CLOCK_FLOW_SETTING,SLOW_LIB_FILES)" PLATFORM_DIR="$(call CLOCK_FLOW_SETTING,PLATFORM_DIR)"

# A check that stops before its verdict line fails here with the log's name.
# Arguments: check name, log, command.
define run_clock_check
mkdir -p $(dir $(2)); \
$(3) > $(2) 2>&1; status=$$?; \
grep -E '^(CHECK|latest|earliest) ' $(2); \
if ! grep -q '^CHECK $(1) ' $(2); then echo "CHECK $(1) FAIL no verdict (exit $$status), see $(2)"; exit 1; fi; \
exit $$status
endef

.PHONY: clock-tree clock-tree-fault clock-tree-spef-fault vt-share vt-share-fault

clock-tree:
	@$(call run_clock_check,clock_tree,$(CLOCK_CHECK_REPORTS)/clock_tree.log,$(CLOCK_CHECK_ENV) \
		CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$(CLOCK_SPEF) \
		$(CLOCK_CHECK_OPENROAD) scripts/clock_tree_check.tcl)

vt-share:
	@$(call run_clock_check,vt_share,$(CLOCK_CHECK_REPORTS)/vt_share.log,\
		$(CLOCK_CHECK_OPENROAD) -python scripts/vt_share.py --db $(VT_DB))

# FAULTS
# The fault targets run the check again through make, so that a failure for
# any other reason than the one asked for fails the target.
CLOCK_CHECK_AGAIN = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# A copy of CLOCK_DB has one core_clk flop behind eight delay cells. The check
# must fail on that flop's insertion, with the flop as the latest sink.
clock-tree-fault:
	mkdir -p $(CLOCK_CHECK_FAULTS)
	cd $(CLOCK_CHECK_FAULTS) && rm -f detoured.odb detoured_pin.txt clock_tree.log
	$(CLOCK_CHECK_ENV) DETOUR_DB=$(CLOCK_DB) DETOUR_SDC=$(CLOCK_SDC) \
		DETOUR_OUT=$(CLOCK_CHECK_FAULTS)/detoured.odb DETOUR_PIN_FILE=$(CLOCK_CHECK_FAULTS)/detoured_pin.txt \
		$(CLOCK_CHECK_OPENROAD) tests/cases/clock/detour_sink.tcl > $(CLOCK_CHECK_FAULTS)/detour.log 2>&1
	test -s $(CLOCK_CHECK_FAULTS)/detoured.odb
	! $(CLOCK_CHECK_AGAIN) clock-tree CLOCK_DB=$(CLOCK_CHECK_FAULTS)/detoured.odb CLOCK_SDC=$(CLOCK_SDC) \
		CLOCK_CHECK_REPORTS=$(CLOCK_CHECK_FAULTS)
	grep -q '^CHECK clock_tree FAIL .*core_clk insertion [0-9.]* ps over 350' $(CLOCK_CHECK_FAULTS)/clock_tree.log
	test "$$(sed -n 's/^latest core_clk \(\S*\) .*/\1/p' $(CLOCK_CHECK_FAULTS)/clock_tree.log | head -1)" = \
		"$$(cat $(CLOCK_CHECK_FAULTS)/detoured_pin.txt)"
	rm -f $(CLOCK_CHECK_FAULTS)/clock_tree.log
	! $(CLOCK_CHECK_AGAIN) clock-tree CLOCK_DB=$(CLOCK_CHECK_FAULTS)/missing.odb CLOCK_CHECK_REPORTS=$(CLOCK_CHECK_FAULTS)
	grep -q '^CHECK clock_tree FAIL cannot read the database' $(CLOCK_CHECK_FAULTS)/clock_tree.log
	@echo "clock_tree failed on the detoured sink and on a missing database, as it must"

# A copy of the routed SPEF leaves out one clock leaf net. The check must fail
# on that net's driver.
clock-tree-spef-fault:
	mkdir -p $(CLOCK_CHECK_FAULTS)
	cd $(CLOCK_CHECK_FAULTS) && rm -f dropped.spef dropped_net.txt clock_tree.log
	$(PYTHON) tests/cases/clock/drop_spef_net.py $(CLOCK_SPEF) $(CLOCK_CHECK_FAULTS)/dropped.spef \
		--name-file $(CLOCK_CHECK_FAULTS)/dropped_net.txt
	! $(CLOCK_CHECK_AGAIN) clock-tree CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=$(CLOCK_SDC) \
		CLOCK_SPEF=$(CLOCK_CHECK_FAULTS)/dropped.spef CLOCK_CHECK_REPORTS=$(CLOCK_CHECK_FAULTS)
	grep -q '^CHECK clock_tree FAIL 1 clock net drivers not in the SPEF' $(CLOCK_CHECK_FAULTS)/clock_tree.log
	@echo "clock_tree failed on the SPEF without $$(cat $(CLOCK_CHECK_FAULTS)/dropped_net.txt), as it must"

# A copy of VT_DB has LVT cells swapped to their SLVT twins up to 40%.
vt-share-fault:
	mkdir -p $(CLOCK_CHECK_FAULTS)
	cd $(CLOCK_CHECK_FAULTS) && rm -f slvt.odb vt_share.log
	$(CLOCK_CHECK_OPENROAD) -python tests/cases/clock/slvt_swap.py --db $(VT_DB) \
		--out $(CLOCK_CHECK_FAULTS)/slvt.odb --share 40 > $(CLOCK_CHECK_FAULTS)/slvt_swap.log 2>&1
	! $(CLOCK_CHECK_AGAIN) vt-share VT_DB=$(CLOCK_CHECK_FAULTS)/slvt.odb CLOCK_CHECK_REPORTS=$(CLOCK_CHECK_FAULTS)
	grep -q '^CHECK vt_share FAIL SLVT 40\.[0-9]% of ' $(CLOCK_CHECK_FAULTS)/vt_share.log
	rm -f $(CLOCK_CHECK_FAULTS)/vt_share.log
	! $(CLOCK_CHECK_AGAIN) vt-share VT_DB=$(CLOCK_CHECK_FAULTS)/missing.odb CLOCK_CHECK_REPORTS=$(CLOCK_CHECK_FAULTS)
	grep -q '^CHECK vt_share FAIL cannot read' $(CLOCK_CHECK_FAULTS)/vt_share.log
	@echo "vt_share failed on the SLVT copy and on a missing database, as it must"
