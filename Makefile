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
OPENROAD_VERSION := openroad -version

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

.PHONY: all synth floorplan place ci ci-flow check-floorplan check-floorplan-fails FORCE

all: place check-floorplan

FORCE:

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/4_detail_place.odb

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
$(OUT)/1_synth.hash: FORCE
	$(call stamp,$(RTL) flow/synth.tcl $(SETTINGS)/common.tcl $(SETTINGS)/synth.tcl,$(YOSYS) -V)

$(OUT)/1_synth.v: $(OUT)/1_synth.hash | $(LIB_COPIES)
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

# floorplan, pins, taps and power grid
$(OUT)/2_floorplan.hash: $(OUT)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(SETTINGS)/common.tcl $(SETTINGS)/floorplan.tcl,$(OPENROAD_VERSION))

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.hash
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# global placement and scan chains
$(OUT)/3_global_place.hash: $(OUT)/2_floorplan.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/global_place.tcl $(SETTINGS)/common.tcl $(SETTINGS)/place.tcl,$(OPENROAD_VERSION))

$(OUT)/3_global_place.odb: $(OUT)/3_global_place.hash
	$(call run_stage,3_global_place,$(OPENROAD) flow/global_place.tcl)

# repair and detailed placement
$(OUT)/4_detail_place.hash: $(OUT)/3_global_place.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/detail_place.tcl $(SETTINGS)/common.tcl $(SETTINGS)/place.tcl,$(OPENROAD_VERSION))

$(OUT)/4_detail_place.odb: $(OUT)/4_detail_place.hash
	$(call run_stage,4_detail_place,$(OPENROAD) flow/detail_place.tcl)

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

ci: ci-flow
	signoff run signoff/vychegda_str.toml --only lock,design,bench
	signoff run signoff/vychegda_str.toml --early $(OUT)/3_global_place.odb
