# vychegda-str build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
OUT := build/flow
LOGS := $(OUT)/logs
REPORTS := $(OUT)/reports
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
# threads of every OpenROAD stage, recorded in each stamp; 8 is the count of
# the release run, which a build at another count does not repeat exactly
THREADS ?= 8
export FLOW_THREADS := $(THREADS)
OPENROAD_VERSION := openroad -version; echo "threads $(THREADS)"

RTL := rtl/vychegda_pkg.sv $(filter-out rtl/vychegda_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE ?= constraints/func.sdc
SETTINGS := flow/settings

export FLOW_HOME
export FLOW_OUT := $(OUT)
export RTL_FILES := $(RTL)
export SDC_FILE

# gzipped Liberty that Yosys and ABC read from a run-time copy
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_GZ := $(foreach vt,L R SL,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib.gz))
LIB_COPIES := $(patsubst $(LIB_DIR)/%.gz,$(OUT)/lib/%,$(LIB_GZ))

.PHONY: all synth floorplan place cts route final views eco signoff ci ci-flow check-floorplan check-floorplan-fails FORCE

all: place check-floorplan

FORCE:

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/4_detail_place.odb
cts: $(OUT)/5_1_cts.odb
route: $(OUT)/5_3_detail_route.odb
final: $(OUT)/6_final.odb $(OUT)/6_final.gds
views: $(OUT)/eco/6_final_slow.lib $(OUT)/eco/6_final_fast.lib
eco: $(OUT)/eco/6_final.odb $(OUT)/eco/6_final.gds

# Each stage is stamped with a hash of what it reads, so it is redone when that
# content changes, whatever the file dates say. The stamp is rewritten only when
# the hash differs, and make then sees it as newer than the stage's outputs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# run a stage with its log and its time
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== $(1)"
	@start=$$(date +%s); $(2) 2>&1 | tee $(LOGS)/$(1).log; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(REPORTS)/$(1).time
	@cat $(REPORTS)/$(1).time
endef

$(OUT)/lib/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

# synthesis
# NETLIST_ORDER=N puts the feed-through buffers' cells in another order in
# the netlist file, drawn from seed N (scripts/shuffle_feed.py), names kept:
# a check that the file order alone does not move the layout (it did not in
# route-09-t8, runs/route-09.rst). The stamp records it.
NETLIST_ORDER ?=
$(OUT)/1_synth.hash: FORCE
	$(call stamp,$(RTL) flow/synth.tcl $(SETTINGS)/common.tcl $(SETTINGS)/synth.tcl scripts/shuffle_feed.py,$(YOSYS) -V; echo "NETLIST_ORDER=$(NETLIST_ORDER)")

$(OUT)/1_synth.v: $(OUT)/1_synth.hash | $(LIB_COPIES)
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)
	$(if $(NETLIST_ORDER),python3 scripts/shuffle_feed.py --seed $(NETLIST_ORDER) $@)

# floorplan, pins, taps and power grid
$(OUT)/2_floorplan.hash: $(OUT)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(SETTINGS)/common.tcl $(SETTINGS)/floorplan.tcl,$(OPENROAD_VERSION))

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.hash
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# global placement and scan chains
# CI places without timing weights (PLACE_TIMING_DRIVEN=0), which the stamp records
$(OUT)/3_global_place.hash: $(OUT)/2_floorplan.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/global_place.tcl $(SETTINGS)/common.tcl $(SETTINGS)/place.tcl,$(OPENROAD_VERSION); echo "PLACE_TIMING_DRIVEN=$${PLACE_TIMING_DRIVEN:-1}")

$(OUT)/3_global_place.odb: $(OUT)/3_global_place.hash
	$(call run_stage,3_global_place,$(OPENROAD) flow/global_place.tcl)

# repair and detailed placement
$(OUT)/4_detail_place.hash: $(OUT)/3_global_place.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/detail_place.tcl flow/scan_enable.tcl $(SETTINGS)/common.tcl $(SETTINGS)/place.tcl,$(OPENROAD_VERSION))

$(OUT)/4_detail_place.odb: $(OUT)/4_detail_place.hash
	$(call run_stage,4_detail_place,$(OPENROAD) flow/detail_place.tcl)

# settings and report that every stage from the clock tree on reads
BACK_END := flow/report.tcl $(SETTINGS)/common.tcl $(SETTINGS)/corners.tcl $(SETTINGS)/cts.tcl $(SETTINGS)/route.tcl

# clock trees and repair at both corners
$(OUT)/5_1_cts.hash: $(OUT)/4_detail_place.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/cts.tcl flow/useful_skew.tcl $(BACK_END),$(OPENROAD_VERSION))

$(OUT)/5_1_cts.odb: $(OUT)/5_1_cts.hash
	$(call run_stage,5_1_cts,$(OPENROAD) flow/cts.tcl)

# global routing and repair on its wires
$(OUT)/5_2_global_route.hash: $(OUT)/5_1_cts.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/global_route.tcl $(BACK_END),$(OPENROAD_VERSION))

$(OUT)/5_2_global_route.odb: $(OUT)/5_2_global_route.hash
	$(call run_stage,5_2_global_route,$(OPENROAD) flow/global_route.tcl)

# detailed routing and extraction
$(OUT)/5_3_detail_route.hash: $(OUT)/5_2_global_route.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/detail_route.tcl $(BACK_END),$(OPENROAD_VERSION))

$(OUT)/5_3_detail_route.odb: $(OUT)/5_3_detail_route.hash
	$(call run_stage,5_3_detail_route,$(OPENROAD) flow/detail_route.tcl)

# fill, final database, DEF, netlist and abstract
$(OUT)/6_final.hash: $(OUT)/5_3_detail_route.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/finish.tcl $(SETTINGS)/finish.tcl $(BACK_END),$(OPENROAD_VERSION))

$(OUT)/6_final.odb: $(OUT)/6_final.hash
	$(call run_stage,6_final,$(OPENROAD) flow/finish.tcl)

# timing models and SPEF of the final database, one session a corner; the ECO
# starts from the slow session's SPEF
$(OUT)/6_final_%.lib: $(OUT)/6_final.odb
	$(call run_stage,6_final_$*_view,VIEW_CORNER=$* $(OPENROAD) flow/finish.tcl)

# GDS from the platform's KLayout technology
# The technology's LEF paths count from the DEF's folder, so the file is
# written for this build folder. The memories have no layout of their own.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(macro).lef)

.PRECIOUS: %/klayout.lyt
%/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(@D)

%/6_final.gds: %/6_final.odb %/klayout.lyt
	@mkdir -p $(LOGS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=vychegda_str -rd in_def=$*/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$*/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/$(subst /,_,$*)_gds.log

# scripted timing ECO on the final database, written beside it in eco/
# The slow view's session writes the SPEF that the ECO starts from.
# Detailed routing runs in sessions of its own: one that stops on a pin without
# access point ends with status 3 after taking that net's wires off, and the
# router starts afresh, at most ECO_ROUTE_ATTEMPTS times.
# A routed block that keeps less than the ECO's margins (eco_keep_setup and
# eco_keep_hold, flow/settings/eco.tcl) gets another round from its own
# routed and extracted output, up to ECO_ROUNDS rounds in all. The first
# round's logs keep their names; a later round's carry _round2 and so on.
ECO_ROUTE_ATTEMPTS ?= 4
ECO_ROUNDS ?= 2
$(OUT)/eco/6_final.hash: $(OUT)/6_final.odb $(OUT)/6_final_slow.lib FORCE
	$(call stamp,$< $(SDC_FILE) flow/eco.tcl flow/eco_route.tcl $(SETTINGS)/eco.tcl $(SETTINGS)/finish.tcl $(BACK_END),$(OPENROAD_VERSION); echo "ECO_ROUNDS=$(ECO_ROUNDS)")

$(OUT)/eco/6_final.odb: $(OUT)/eco/6_final.hash
	@mkdir -p $(LOGS) $(REPORTS)
	@for round in $$(seq $(ECO_ROUNDS)); do \
	  if [ $$round -eq 1 ]; then suffix=; from=$(OUT); else \
	    suffix=_round$$round; from=$(OUT)/eco; \
	    for report in eco_start eco_place eco_final; do \
	      cp $(REPORTS)/$$report.txt $(REPORTS)/$${report}_round$$((round - 1)).txt; \
	    done; \
	  fi; \
	  echo "== 7_1_eco$$suffix"; start=$$(date +%s); \
	  ECO_FROM=$$from $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/7_1_eco$$suffix.log; \
	  echo "7_1_eco$$suffix $$(( $$(date +%s) - start )) s" | tee $(REPORTS)/7_1_eco$$suffix.time; \
	  routed=0; \
	  for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	    echo "== 7_2_eco_route$$suffix, attempt $$attempt"; \
	    start=$$(date +%s); status=0; \
	    $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(LOGS)/7_2_eco_route$${suffix}_$$attempt.log || status=$$?; \
	    echo "7_2_eco_route$${suffix}_$$attempt $$(( $$(date +%s) - start )) s" | tee $(REPORTS)/7_2_eco_route$${suffix}_$$attempt.time; \
	    if [ $$status -eq 0 ]; then routed=1; break; fi; \
	    if [ $$status -ne 3 ]; then exit $$status; fi; \
	  done; \
	  if [ $$routed -ne 1 ]; then echo "eco: pins without access point after $(ECO_ROUTE_ATTEMPTS) routing sessions"; exit 1; fi; \
	  if [ ! -e $(OUT)/eco/margins_missed ]; then exit 0; fi; \
	  echo "eco: round $$round left $$(cat $(OUT)/eco/margins_missed)"; \
	done; \
	echo "eco: the margins are still missed after $(ECO_ROUNDS) rounds"

$(OUT)/eco/6_final.spef: $(OUT)/eco/6_final.odb ;

# hand-off timing models of the ECO's output, one session a corner
$(OUT)/eco/6_final_%.lib: $(OUT)/eco/6_final.odb
	$(call run_stage,7_3_eco_$*_view,VIEW_CORNER=$* FLOW_OUT=$(OUT)/eco $(OPENROAD) flow/finish.tcl)

# slew and capacitance of the ECO's routed block at every corner and mode, one
# session each, from the flow's own extraction; each must keep
# ELECTRICAL_MARGIN percent of its limit
ELECTRICAL_MARGIN ?= 5
ELECTRICAL_CASES := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
.PHONY: electrical electrical-fails
$(REPORTS)/eco_electrical_%.done: $(OUT)/eco/6_final.odb flow/electrical.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(LOGS)
	ELECTRICAL_ODB=$(OUT)/eco/6_final.odb ELECTRICAL_SPEF=$(OUT)/eco/6_final.spef \
	  ELECTRICAL_MODE=$(word 1,$(subst _, ,$*)) ELECTRICAL_CORNER=$(word 2,$(subst _, ,$*)) \
	  ELECTRICAL_REPORT=$(REPORTS)/eco_electrical_$*.txt ELECTRICAL_MARGIN=$(ELECTRICAL_MARGIN) \
	  $(OPENROAD) flow/electrical.tcl > $(LOGS)/eco_electrical_$*.log 2>&1
	@cat $(REPORTS)/eco_electrical_$*.txt
	@touch $@

electrical: $(foreach case,$(ELECTRICAL_CASES),$(REPORTS)/eco_electrical_$(case).done)
	cat $(foreach case,$(ELECTRICAL_CASES),$(REPORTS)/eco_electrical_$(case).txt) > $(REPORTS)/eco_electrical.txt

# The same session must reject the block with its scan-enable tree collapsed.
electrical-fails: $(OUT)/eco/6_final.odb
	@mkdir -p $(CHECKS)
	CASE_IN=$(OUT)/eco/6_final.odb CASE_OUT=$(CHECKS)/scan_enable_collapsed.odb $(OPENROAD) tests/cases/scan_enable_collapsed.tcl
	$(call must_fail,electrical_fails,ELECTRICAL_ODB=$(CHECKS)/scan_enable_collapsed.odb \
	  ELECTRICAL_SPEF=$(OUT)/eco/6_final.spef ELECTRICAL_MODE=func ELECTRICAL_CORNER=slow \
	  ELECTRICAL_REPORT=$(CHECKS)/electrical_collapsed.txt $(OPENROAD) flow/electrical.tcl)

# sign-off: the flow through the ECO, then the command and the own checks
# Both parts run whatever the first one says, so that one run gives every figure.
# SIGNOFF_FLAGS=--release applies the release bars, which compare the figures
# with runs/signoff.csv; SIGNOFF_FLAGS=--record, without them, renews that file.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
signoff: $(OUT)/eco/6_final.odb $(OUT)/eco/6_final.gds $(OUT)/eco/6_final_slow.lib $(OUT)/eco/6_final_fast.lib
	@mkdir -p $(LOGS)
	status=0; \
	signoff run signoff/vychegda_str.toml -D flow=$(OUT) -D final=$(OUT)/eco -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/vychegda_str 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory checks-signoff FINAL=$(OUT)/eco || status=1; \
	$(MAKE) --no-print-directory -k -j 3 electrical electrical-fails || status=1; \
	exit $$status

# floorplan and scan targets on the placed design
check-floorplan: $(OUT)/3_global_place.odb
	CHECK_ODB=$(OUT)/3_global_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail on a layout with known faults: the test case breaks a copy
# of the placed design, and this target passes only if the check rejects it.
check-floorplan-fails: $(OUT)/3_global_place.odb
	@mkdir -p $(OUT)/tests
	FAULTS_IN=$(OUT)/3_global_place.odb FAULTS_OUT=$(OUT)/tests/floorplan_faults.odb \
	  $(OPENROAD) tests/cases/floorplan_faults.tcl
	@if CHECK_ODB=$(OUT)/tests/floorplan_faults.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(LOGS)/check_floorplan_faults.log; then \
	  echo "check-floorplan-fails: the check passed a layout with known faults"; exit 1; \
	else \
	  echo "check-floorplan-fails: the check rejected the faulty layout, as it must"; \
	fi

# continuous integration: flow through global placement with its checks
ci-flow: $(OUT)/3_global_place.odb check-floorplan check-floorplan-fails

# continuous integration: the function checks and the layout checks side by side
.PHONY: ci-function ci-layout

# CI's placement has no timing weights, so that the whole run takes about 20
# minutes; timing-driven placement is left to the layout flow.
ci:
	PLACE_TIMING_DRIVEN=0 $(MAKE) --no-print-directory -j2 ci-function ci-layout

ci-function:
	python3 tests/model/run.py
	tests/unit/run_all.sh
	$(MAKE) --no-print-directory checks-function
	signoff run signoff/vychegda_str.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

ci-layout: ci-flow
	signoff run signoff/vychegda_str.toml --early $(OUT)/3_global_place.odb -j 2 --out build/signoff/early
	$(MAKE) --no-print-directory checks-layout

# the project's own checks of the targets that sign-off does not measure
include scripts/checks.mk

# own checks in CI: the simulations beside the function checks, the layout
# figures on the globally placed database
.PHONY: checks-function checks-layout
checks-function:
	$(MAKE) --no-print-directory reset-check reset-check-fails loop-latency-fails

checks-layout:
	$(MAKE) --no-print-directory check-slvt check-slvt-fails CHECK_ODB=$(OUT)/3_global_place.odb
	$(MAKE) --no-print-directory check-outline check-outline-fails CHECK_ODB=$(OUT)/3_global_place.odb CHECK_GROWTH=settings

# hand-off views for the top level
# The views are taken from the ECO's output. HANDOFF_FROM may name the eco
# folder of another run's build, which is then only read, and HANDOFF_RUN is
# the run that the generated files name.
HANDOFF_FROM ?= $(OUT)/eco
HANDOFF_RUN ?= route-11-t8
HANDOFF := build/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_SDC := $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF)/vychegda_str_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := $(HANDOFF)/vychegda_str.gds $(HANDOFF)/vychegda_str.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/vychegda_str_$(corner).lib) \
  $(HANDOFF)/vychegda_str.v $(HANDOFF)/vychegda_str.spef $(HANDOFF_SDC) \
  $(HANDOFF)/lane_table.rst $(HANDOFF)/pin_map.rst $(HANDOFF)/vychegda_str_scan_chains.txt
HANDOFF_ENV = HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF)

.PHONY: handoff check-models check-models-fails

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# A folder outside this build is never remade from here.
ifneq ($(HANDOFF_FROM),$(OUT)/eco)
$(addprefix $(HANDOFF_FROM)/,6_final.odb 6_final.spef 6_final.gds 6_final.v ../scan_chains.txt): ;
endif

$(HANDOFF)/vychegda_str.gds: $(HANDOFF_FROM)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# netlist without physical-only cells, and the parasitics
$(HANDOFF)/vychegda_str.v: $(HANDOFF_FROM)/6_final.v
	@mkdir -p $(@D)
	@if grep -qE '^\s*(FILLER|TAPCELL|DECAP)\w*_ASAP7' $<; then echo "handoff: $< holds physical-only cells"; exit 1; fi
	cp $< $@

$(HANDOFF)/vychegda_str.spef: $(HANDOFF_FROM)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# chain order from the flow, which the ECO keeps
$(HANDOFF)/vychegda_str_scan_chains.txt: $(HANDOFF_FROM)/../scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# abstract with the supply pins
$(HANDOFF)/vychegda_str.lef: $(HANDOFF_FROM)/6_final.odb flow/handoff.tcl
	$(call run_stage,8_handoff_abstract,$(HANDOFF_ENV) HANDOFF_STEP=abstract $(OPENROAD) flow/handoff.tcl)

# timing models, one session a corner
$(HANDOFF)/vychegda_str_%.lib: $(HANDOFF_FROM)/6_final.odb $(HANDOFF_FROM)/6_final.spef flow/handoff.tcl scripts/block_timing.tcl
	$(call run_stage,8_handoff_$*_model,$(HANDOFF_ENV) HANDOFF_STEP=model HANDOFF_CORNER=$* \
	  SDC_FILE=constraints/func.sdc $(OPENROAD) flow/handoff.tcl)

# stand-alone constraints, one session a mode and corner
define handoff_sdc
$(HANDOFF)/vychegda_str_$(1)_$(2).sdc: $(HANDOFF_FROM)/6_final.odb $(HANDOFF_FROM)/6_final.spef constraints/$(1).sdc scripts/handoff_sdc.tcl scripts/block_timing.tcl
	$$(call run_stage,8_handoff_$(1)_$(2)_sdc,HANDOFF_ODB=$(HANDOFF_FROM)/6_final.odb HANDOFF_SPEF=$(HANDOFF_FROM)/6_final.spef \
	  HANDOFF_SDC=constraints/$(1).sdc HANDOFF_CORNER=$(2) HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_OUT=$$@ $(OPENROAD) scripts/handoff_sdc.tcl)
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call handoff_sdc,$(mode),$(corner)))))

# per-lane capture table at both corners
$(HANDOFF)/lane_table.rst: $(HANDOFF_FROM)/6_final.odb $(HANDOFF_FROM)/6_final.spef scripts/lane_table.tcl
	$(call run_stage,8_handoff_lane_table,CHECK_ODB=$(HANDOFF_FROM)/6_final.odb CHECK_SPEF_SS=$(HANDOFF_FROM)/6_final.spef \
	  CHECK_SPEF_FF=$(HANDOFF_FROM)/6_final.spef LANE_TABLE=$@ $(OPENROAD) scripts/lane_table.tcl)

# pin map of the abstract, also kept in the integration guide
$(HANDOFF)/pin_map.rst: $(HANDOFF)/vychegda_str.lef scripts/pin_map.py
	python3 scripts/pin_map.py --lef $< --run $(HANDOFF_RUN) --out $@

# models against the block's own timing at each corner
check-models: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/vychegda_str_$(corner).lib)
	@mkdir -p $(LOGS)
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  CHECK_ODB=$(HANDOFF_FROM)/6_final.odb CHECK_SPEF=$(HANDOFF_FROM)/6_final.spef CHECK_CORNER=$$corner \
	    CHECK_MODEL=$(HANDOFF)/vychegda_str_$$corner.lib $(OPENROAD) scripts/check_models.tcl 2>&1 \
	    | tee $(LOGS)/check_models_$$corner.log || status=1; \
	done; \
	exit $$status

# The check must reject a slow model whose cr_phase[0] setup arc is 5 ps late.
check-models-fails: $(HANDOFF)/vychegda_str_slow.lib
	@mkdir -p $(CHECKS) $(LOGS)
	python3 tests/cases/model_arc_shifted.py --in $< --out $(CHECKS)/model_arc_shifted.lib --pin 'cr_phase[0]' \
	  --type setup_rising --shift 5
	$(call must_fail,check_models_fails,CHECK_ODB=$(HANDOFF_FROM)/6_final.odb CHECK_SPEF=$(HANDOFF_FROM)/6_final.spef \
	  CHECK_CORNER=slow CHECK_MODEL=$(CHECKS)/model_arc_shifted.lib $(OPENROAD) scripts/check_models.tcl)
	@grep -q "FAIL cr_phase\[0\] setup_rising" $(LOGS)/check_models_fails.log || \
	  { echo "check_models_fails: the check did not name the shifted arc"; exit 1; }

# stand-alone constraints against the block's own, port group by port group
.PHONY: check-sdc check-sdc-fails
define sdc_slacks
$(CHECKS)/sdc_$(1)_$(2).slacks: $(HANDOFF_FROM)/6_final.odb $(HANDOFF_FROM)/6_final.spef constraints/$(1).sdc scripts/check_sdc.tcl scripts/block_timing.tcl
	@mkdir -p $$(@D) $(LOGS)
	CHECK_ODB=$(HANDOFF_FROM)/6_final.odb CHECK_SPEF=$(HANDOFF_FROM)/6_final.spef CHECK_SDC=constraints/$(1).sdc \
	  CHECK_CORNER=$(2) CHECK_SLACKS=$$@.new $(OPENROAD) scripts/check_sdc.tcl 2>&1 | tee $(LOGS)/check_sdc_$(1)_$(2)_reference.log
	mv $$@.new $$@
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call sdc_slacks,$(mode),$(corner)))))

check-sdc: $(HANDOFF_SDC) $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECKS)/sdc_$(mode)_$(corner).slacks))
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    CHECK_ODB=$(HANDOFF_FROM)/6_final.odb CHECK_SPEF=$(HANDOFF_FROM)/6_final.spef \
	      CHECK_SDC=$(HANDOFF)/vychegda_str_$${mode}_$$corner.sdc CHECK_CORNER=$$corner \
	      CHECK_SLACKS=$(CHECKS)/sdc_$${mode}_$$corner.slacks CHECK_COMPARE=1 $(OPENROAD) scripts/check_sdc.tcl 2>&1 \
	      | tee $(LOGS)/check_sdc_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# The check must reject a func file whose cr_phase input delay is 5 ps late.
check-sdc-fails: $(HANDOFF)/vychegda_str_func_slow.sdc $(CHECKS)/sdc_func_slow.slacks
	awk '/^set_input_delay -clock core_clk -max [0-9.]+ \[get_ports \{cr_phase\*\}\]$$/ { $$5 = $$5 + 5 } { print }' \
	  $< > $(CHECKS)/sdc_phase_late.sdc
	@! cmp -s $< $(CHECKS)/sdc_phase_late.sdc || { echo "check_sdc_fails: no cr_phase delay to change"; exit 1; }
	$(call must_fail,check_sdc_fails,CHECK_ODB=$(HANDOFF_FROM)/6_final.odb CHECK_SPEF=$(HANDOFF_FROM)/6_final.spef \
	  CHECK_SDC=$(CHECKS)/sdc_phase_late.sdc CHECK_CORNER=slow CHECK_SLACKS=$(CHECKS)/sdc_func_slow.slacks CHECK_COMPARE=1 \
	  $(OPENROAD) scripts/check_sdc.tcl)
	@grep -q "FAIL east_inputs max" $(LOGS)/check_sdc_fails.log || \
	  { echo "check_sdc_fails: the check did not name the changed port group"; exit 1; }

# the pin map kept in the integration guide, renewed from the hand-off folder
.PHONY: doc-pin-map
doc-pin-map: $(HANDOFF)/pin_map.rst
	cp $< doc/pin_map.rst
