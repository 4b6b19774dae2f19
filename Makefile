FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# TRUNK_AHEAD=1 routes the clock trunk of each level ahead of the signal route
# (flow/scripts/trunk_ahead.tcl, stages 5_2_trunk_stacks and 5_2_trunk_upper);
# 0, the default, is the route of the last signed-off build.
TRUNK_AHEAD ?= 0
export TRUNK_AHEAD

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all FORCE grade model test test-signoff test-project ci ci-part ci-early-part ci-early-top \
	part-synth part-floorplan part-global-place part-place \
	check-floorplan check-floorplan-bad signoff handoff

all: part-place

STAMPS := build/stamps
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
OPENROAD := openroad -exit -no_init

# A stamp holds the hash of its inputs' content and is rewritten only when that
# hash changes, so a target rebuilds on new content and never on a new date.
# $(call content_stamp,FILES,TEXT)
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# grade
KIT_DIR := $(FLOW_HOME)/platforms/asap7
GRADE_INPUTS := flow/grade.tcl $(KIT_DIR)/config.mk $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*) $(addprefix $(KIT_DIR)/lib/NLDM/,fakeram7_256x32.lib fakeregfile_128x64.lib fakeram_256x64.lib)
GRADE_FILES := build/grade/grade.sdc build/grade/grade.tcl build/grade/grade.mk

grade: $(GRADE_FILES)

$(STAMPS)/grade.hash: FORCE
	$(call content_stamp,$(GRADE_INPUTS))

$(GRADE_FILES) &: $(STAMPS)/grade.hash
	tclsh flow/grade.tcl build/grade

# partition synthesis
PART_BUILD := build/wga_part
PART_THREADS := 8
PART_ORFS := $(PART_BUILD)/orfs
PART_ORFS_RESULTS := $(PART_ORFS)/results/asap7/wga_part/base
PART_RTL := rtl/wga_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv))

part-synth: $(PART_BUILD)/1_synth.v

$(STAMPS)/part-1_synth.hash: FORCE
	$(call content_stamp,$(PART_RTL) flow/part/config.mk flow/sdc/wga_part.func.sdc,$(DONT_USE) $(PART_THREADS))

$(PART_BUILD)/1_synth.v: $(STAMPS)/part-1_synth.hash
	rm -rf $(PART_ORFS)
	mkdir -p $(PART_BUILD)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk \
	  WORK_HOME=$(CURDIR)/$(PART_ORFS) NUM_CORES=$(PART_THREADS) DONT_USE_CELLS='$(DONT_USE)' \
	  $(CURDIR)/$(PART_ORFS_RESULTS)/1_2_yosys.v > $(PART_BUILD)/1_synth.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/1_synth.log; exit 1; }
	cp $(PART_ORFS)/reports/asap7/wga_part/base/synth_stat.txt $(PART_BUILD)/1_synth_stat.txt
	cp $(PART_ORFS_RESULTS)/1_2_yosys.v $@

# partition stages on OpenROAD, each reading the database of the one before
PART_STAGES := 2_1_floorplan 2_2_macros 2_3_pins 2_4_taps 2_5_pdn 2_6_scan \
	3_1_global_place 3_2_scan_stitch 3_3_repair_design 3_4_detail_place
PART_COMMON := flow/part/settings.tcl flow/scripts/kit.tcl flow/scripts/scan.tcl \
	flow/scripts/report.tcl flow/sdc/wga_part.func.sdc flow/sdc/macro_hold.sdc $(STAMPS)/grade.hash
PART_CHAIN := 1_synth $(PART_STAGES)
part_output = $(if $(filter 1_synth,$(1)),1_synth.v,$(1).odb)

# $(call part_stage_rule,STAGE,PREVIOUS)
define part_stage_rule
$(STAMPS)/part-$(1).hash: $(STAMPS)/part-$(2).hash $(STAMPS)/grade.hash FORCE
	$$(call content_stamp,flow/part/$(1).tcl $(PART_COMMON) $(STAMPS)/part-$(2).hash)

$(PART_BUILD)/$(1).odb: $(STAMPS)/part-$(1).hash | $(PART_BUILD)/$(call part_output,$(2)) $(GRADE_FILES)
	$(OPENROAD) -threads $(PART_THREADS) -log $(PART_BUILD)/$(1).log flow/part/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(PART_BUILD)/$(1).log; exit 1; }
endef

$(foreach index,$(shell seq 2 $(words $(PART_CHAIN))), \
  $(eval $(call part_stage_rule,$(word $(index),$(PART_CHAIN)),$(word $(shell expr $(index) - 1),$(PART_CHAIN)))))

.PHONY: $(addprefix part-,$(PART_STAGES))
$(addprefix part-,$(PART_STAGES)): part-%: $(PART_BUILD)/%.odb

part-floorplan: $(PART_BUILD)/2_6_scan.odb
part-global-place: $(PART_BUILD)/3_2_scan_stitch.odb
part-place: $(PART_BUILD)/3_4_detail_place.odb

# floorplan and scan targets of the placed partition
check-floorplan: $(PART_BUILD)/3_4_detail_place.odb
	CHECK_DB=$< CHECK_STAGE=placed $(OPENROAD) flow/scripts/check_floorplan.tcl

# The bad case must fail, so this target passes only when the check says FAIL.
check-floorplan-bad: $(GRADE_FILES)
	@if CHECK_DEF=tests/cases/floorplan_bad/wga_part.def CHECK_STAGE=placed \
	  $(OPENROAD) flow/scripts/check_floorplan.tcl > $(STAMPS)/floorplan_bad.log 2>&1; then \
	  cat $(STAMPS)/floorplan_bad.log; echo "check-floorplan-bad: the bad case passed"; exit 1; fi
	@grep '^check_floorplan: FAIL' $(STAMPS)/floorplan_bad.log
	@grep -c '^  fail' $(STAMPS)/floorplan_bad.log | sed 's/^/check-floorplan-bad: faults found /'

# CI: the partition through global placement, then the placed-design checks
ci: ci-part ci-early-part ci-early-top checks-bad

# The top is judged on its synthesized netlist; views of the partition exist only
# once the partition is placed, so paths into the partitions are left to later runs.
ci-early-top: build/wga_top/1_synth.v
	signoff run signoff/wga_top.toml --early $< --out build/signoff/wga_top.early

ci-early-part: $(PART_BUILD)/3_2_scan_stitch.odb
	signoff run signoff/wga_part.toml --early $<

ci-part: $(PART_BUILD)/3_2_scan_stitch.odb check-floorplan-bad
	@for mode in func shift; do \
	  CHECK_DB=$< CHECK_MODE=$$mode $(OPENROAD) -log $(PART_BUILD)/ci_check_$$mode.log flow/part/ci_check.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(ci_check|  fail)' $(PART_BUILD)/ci_check_$$mode.log || tail -5 $(PART_BUILD)/ci_check_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	CHECK_DB=$< CHECK_STAGE=global $(OPENROAD) flow/scripts/check_floorplan.tcl

# formal models, outside CI
model:
	@test -f formal/Makefile.model || { echo "model: formal/Makefile.model is missing"; exit 1; }
	$(MAKE) --no-print-directory -f formal/Makefile.model

# test command of the README
SIGNOFF_THREADS ?= 6
test: test-signoff test-project

test-signoff:
	signoff run signoff/wga_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/wga_top.function
	signoff run signoff/wga_part.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/wga_part.function

test-project: checks-four-state check-trunk-selftest
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	python3 model/wga_model.py tests/cases/*.txt

# the clock trunk route's re-encoding of a wire, on a synthetic wire and two bad copies
.PHONY: check-trunk-selftest
check-trunk-selftest:
	@mkdir -p $(STAMPS)
	$(OPENROAD) flow/scripts/trunk_ahead_selftest.tcl > $(STAMPS)/trunk_selftest.log 2>&1 \
	  || { cat $(STAMPS)/trunk_selftest.log; exit 1; }
	@grep '^selftest:' $(STAMPS)/trunk_selftest.log
	@test "$$(grep -c -e '^selftest: round trip PASS' -e 'FAILED as it must' $(STAMPS)/trunk_selftest.log)" = 3

# every level from its sources to GDS, then the sign-off command and the project's checks;
# each part runs even when an earlier one fails, and the target fails if any did
# SIGNOFF_ARGS=--record writes both runs' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: part-final part-views top-final
	@status=0; \
	signoff run signoff/wga_part.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/wga_top.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

checks-placed: $(PART_BUILD)/3_4_detail_place.odb

-include flow/part/route.mk
-include flow/top/top.mk
-include flow/top/route.mk
-include flow/handoff.mk
-include flow/checks/checks.mk
