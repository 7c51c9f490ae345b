# Own checks of the targets that sign-off does not judge

# A check's status must survive the tee to its log.
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

OUT ?= build/flow
LOGS ?= $(OUT)/logs
OPENROAD ?= openroad -no_init -exit
CHECKS := $(OUT)/checks

# databases: the placed one in CI, the final one with its parasitics at sign-off
CHECK_ODB ?= $(OUT)/4_detail_place.odb
CHECK_CHAINS ?= $(OUT)/scan_chains.txt
CHECK_SPEF ?=
CHECK_GROWTH ?= 0
LANE_TABLE ?= $(OUT)/reports/lane_table.rst
LOOP_LIMIT ?= 24

.PHONY: check-slvt check-slvt-fails check-outline check-outline-fails check-clocks check-clocks-fails \
  lane-table lane-table-fails scan-sim scan-sim-fails reset-check reset-check-fails loop-latency loop-latency-fails \
  checks-ci checks-signoff

# Run a check that must reject its input: $(1) is the name, $(2) the command.
define must_fail
	@mkdir -p $(LOGS)
	@if $(2) 2>&1 | tee $(LOGS)/$(1).log; then \
	  echo "$(1): the check passed a bad input"; exit 1; \
	else \
	  echo "$(1): the check rejected the bad input, as it must"; \
	fi
endef

# The slow corner's timing view is written together with the extracted parasitics.
$(OUT)/6_final.spef: $(OUT)/6_final_slow.lib ;

# SLVT share
check-slvt: $(CHECK_ODB)
	@mkdir -p $(LOGS)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_slvt.tcl 2>&1 | tee $(LOGS)/check_slvt.log

check-slvt-fails: $(CHECK_ODB)
	@mkdir -p $(CHECKS)
	CASE_IN=$(CHECK_ODB) CASE_OUT=$(CHECKS)/slvt_heavy.odb $(OPENROAD) tests/cases/slvt_heavy.tcl
	$(call must_fail,check_slvt_fails,CHECK_ODB=$(CHECKS)/slvt_heavy.odb $(OPENROAD) scripts/check_slvt.tcl)

# outline and utilization
check-outline: $(CHECK_ODB)
	@mkdir -p $(LOGS)
	CHECK_ODB=$(CHECK_ODB) CHECK_GROWTH=$(CHECK_GROWTH) $(OPENROAD) scripts/check_outline.tcl 2>&1 | tee $(LOGS)/check_outline.log

check-outline-fails: $(CHECK_ODB)
	@mkdir -p $(CHECKS)
	CASE_IN=$(CHECK_ODB) CASE_OUT=$(CHECKS)/outline_square.odb $(OPENROAD) tests/cases/outline_square.tcl
	$(call must_fail,check_outline_fails,CHECK_ODB=$(CHECKS)/outline_square.odb CHECK_GROWTH=$(CHECK_GROWTH) $(OPENROAD) scripts/check_outline.tcl)

# insertion delay and skew
check-clocks: $(CHECK_ODB) $(CHECK_SPEF)
	@mkdir -p $(LOGS)
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) $(OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(LOGS)/check_clocks.log

# A database without a tree must be rejected as such, not merely for its figures.
check-clocks-fails: $(CHECK_ODB)
	@mkdir -p $(CHECKS)
	CASE_IN=$(CHECK_ODB) CASE_OUT=$(CHECKS)/clock_tree_removed.odb $(OPENROAD) tests/cases/clock_tree_removed.tcl
	$(call must_fail,check_clocks_fails,CHECK_ODB=$(CHECKS)/clock_tree_removed.odb $(OPENROAD) scripts/check_clocks.tcl)
	@grep -q "FAIL no clock tree" $(LOGS)/check_clocks_fails.log || \
	  { echo "check_clocks_fails: the check did not report the missing tree"; exit 1; }

# capture timing of each lane, both corners
lane-table: $(CHECK_ODB) $(CHECK_SPEF)
	@mkdir -p $(LOGS)
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF_SS=$(CHECK_SPEF) CHECK_SPEF_FF=$(CHECK_SPEF) LANE_TABLE=$(LANE_TABLE) \
	  $(OPENROAD) scripts/lane_table.tcl 2>&1 | tee $(LOGS)/lane_table.log

lane-table-fails: $(CHECK_ODB)
	@mkdir -p $(CHECKS)
	CASE_IN=$(CHECK_ODB) CASE_OUT=$(CHECKS)/lane_clock_delayed.odb $(OPENROAD) tests/cases/lane_clock_delayed.tcl
	$(call must_fail,lane_table_fails,CHECK_ODB=$(CHECKS)/lane_clock_delayed.odb LANE_TABLE=$(CHECKS)/lane_clock_delayed.rst \
	  $(OPENROAD) scripts/lane_table.tcl)

# scan shift through every chain of the stitched netlist
scan-sim: $(CHECK_ODB)
	@mkdir -p $(LOGS)
	python3 tests/scan/run.py --odb $(CHECK_ODB) --chains $(CHECK_CHAINS) --work $(CHECKS)/scan 2>&1 | tee $(LOGS)/scan_sim.log

scan-sim-fails: $(CHECK_ODB)
	$(call must_fail,scan_sim_fails,python3 tests/scan/run.py --odb $(CHECK_ODB) --chains $(CHECK_CHAINS) \
	  --work $(CHECKS)/scan_cut --edit tests/cases/scan_chain_cut.py)

# four-state reset simulation of the RTL
reset-check:
	@mkdir -p $(LOGS)
	python3 tests/reset/run.py --work $(CHECKS)/reset 2>&1 | tee $(LOGS)/reset_check.log

reset-check-fails:
	$(call must_fail,reset_check_fails,python3 tests/reset/run.py --work $(CHECKS)/reset_removed \
	  --patch tests/cases/reset_removed.patch)

# decision loop latency
loop-latency:
	@mkdir -p $(LOGS)
	python3 scripts/loop_latency.py --limit $(LOOP_LIMIT) --work $(CHECKS)/loop 2>&1 | tee $(LOGS)/loop_latency.log

# The limit is set one cycle below the latency just measured.
loop-latency-fails: loop-latency
	$(call must_fail,loop_latency_fails,python3 scripts/loop_latency.py --work $(CHECKS)/loop_tight \
	  --limit $$(( $$(sed -n 's/^FIGURE loop_latency_cycles //p' $(LOGS)/loop_latency.log) - 1 )))

# CI: no clock tree needed, on the placed design of the CI flow
checks-ci:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-slvt check-slvt-fails CHECK_ODB=$(OUT)/3_global_place.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-outline check-outline-fails CHECK_ODB=$(OUT)/3_global_place.odb CHECK_GROWTH=settings
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) reset-check reset-check-fails loop-latency-fails

# sign-off: the final database with its extracted parasitics
FINAL ?= $(OUT)
# Every check runs, whatever an earlier one says, so that one pass gives all figures.
checks-signoff:
	status=0; \
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) check-slvt check-slvt-fails check-outline check-outline-fails check-clocks \
	  check-clocks-fails lane-table lane-table-fails scan-sim scan-sim-fails \
	  CHECK_ODB=$(FINAL)/6_final.odb CHECK_SPEF=$(FINAL)/6_final.spef || status=1; \
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) reset-check reset-check-fails loop-latency-fails || status=1; \
	exit $$status
