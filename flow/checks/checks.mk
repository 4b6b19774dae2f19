CHECKS_BUILD := build/checks
CHECKS_LOGS := $(CHECKS_BUILD)/logs
CHECKS_CASES := tests/cases/checks

CHECKS_PART_PLACED_DB ?= build/wga_part/3_4_detail_place.odb
CHECKS_PART_DB ?= build/wga_part/final.odb
CHECKS_TOP_DB ?= build/wga_top/final.odb
CHECKS_PART_NETLIST ?= build/signoff/wga_part/layout/final.v
CHECKS_TOP_NETLIST ?= build/signoff/wga_top/layout/final.v
CHECKS_PART_SPEF_SS ?= build/signoff/wga_part/parasitics/SS.spef
CHECKS_PART_SPEF_TT ?= build/signoff/wga_part/parasitics/TT.spef
CHECKS_PART_SPEF_FF ?= build/signoff/wga_part/parasitics/FF.spef
CHECKS_TOP_SPEF_SS ?= build/signoff/wga_top/parasitics/SS.spef
CHECKS_TOP_SPEF_TT ?= build/signoff/wga_top/parasitics/TT.spef
CHECKS_TOP_SPEF_FF ?= build/signoff/wga_top/parasitics/FF.spef
CHECKS_PART_LIB_SS ?= build/wga_part/views/wga_part_slow.lib
CHECKS_PART_LIB_TT ?= build/wga_part/views/wga_part_typical.lib
CHECKS_PART_LIB_FF ?= build/wga_part/views/wga_part_fast.lib
CHECKS_TOP_SDC ?= $(HANDOFF_DIR)/wga_top.func.sdc

CHECKS_OPENROAD := openroad -exit -no_init -threads 2
CHECKS_STA := sta -no_init -exit

# run LOG COMMAND: keeps the output, shows the verdict, keeps the exit code
checks_run = mkdir -p $(CHECKS_LOGS); $(2) > $(CHECKS_LOGS)/$(1).log 2>&1; status=$$?; \
  tail -n 1 $(CHECKS_LOGS)/$(1).log; exit $$status

# expect LOG PATTERN COMMAND: the check must fail, and its verdict must name the fault
checks_expect = mkdir -p $(CHECKS_LOGS); $(3) > $(CHECKS_LOGS)/$(1).log 2>&1; status=$$?; \
  verdict=$$(tail -n 1 $(CHECKS_LOGS)/$(1).log); echo "$$verdict"; \
  if [ $$status -eq 0 ] || ! echo "$$verdict" | grep -q 'FAIL.*$(2)'; then \
    echo "$(1): the bad input did not fail as it should"; exit 1; fi

.PHONY: checks checks-placed checks-bad checks-four-state checks-slvt-share checks-utilization \
  checks-channels checks-clock-layers checks-scan-shift checks-flat-timing \
  checks-slvt-share-part checks-slvt-share-top checks-clock-layers-part checks-clock-layers-top \
  checks-scan-shift-part checks-scan-shift-top checks-slew-limits checks-slew-limits-part \
  checks-slew-limits-top checks-pin-uncertainty checks-pin-uncertainty-part checks-pin-uncertainty-top

checks: checks-four-state checks-slvt-share checks-utilization checks-channels \
  checks-clock-layers checks-scan-shift checks-flat-timing checks-slew-limits checks-pin-uncertainty

checks-four-state:
	@$(call checks_run,four_state,python3 flow/checks/four_state.py)

# Each level has a target of its own, so that under make -k a failure at one level
# does not keep the other's check from running.
checks-slvt-share: checks-slvt-share-part checks-slvt-share-top
checks-slvt-share-part:
	@$(call checks_run,slvt_share_part,CHECK_DB=$(CHECKS_PART_DB) $(CHECKS_OPENROAD) flow/checks/slvt_share.tcl)
checks-slvt-share-top:
	@$(call checks_run,slvt_share_top,CHECK_DB=$(CHECKS_TOP_DB) $(CHECKS_OPENROAD) flow/checks/slvt_share.tcl)

checks-utilization:
	@$(call checks_run,utilization,CHECK_DB=$(CHECKS_PART_DB) $(CHECKS_OPENROAD) flow/checks/utilization.tcl)

checks-channels:
	@$(call checks_run,channels,CHECK_DB=$(CHECKS_TOP_DB) $(CHECKS_OPENROAD) flow/checks/channels.tcl)

checks-clock-layers: checks-clock-layers-part checks-clock-layers-top
checks-clock-layers-part:
	@$(call checks_run,clock_layers_part,CHECK_DB=$(CHECKS_PART_DB) $(CHECKS_OPENROAD) flow/checks/clock_layers.tcl)
checks-clock-layers-top:
	@$(call checks_run,clock_layers_top,CHECK_DB=$(CHECKS_TOP_DB) $(CHECKS_OPENROAD) flow/checks/clock_layers.tcl)

checks-scan-shift: checks-scan-shift-part checks-scan-shift-top
checks-scan-shift-part:
	@$(call checks_run,scan_shift_part,python3 flow/checks/scan_shift.py $(CHECKS_PART_NETLIST) \
	  --build $(CHECKS_BUILD)/scan_shift_part)
checks-scan-shift-top:
	@$(call checks_run,scan_shift_top,python3 flow/checks/scan_shift.py $(CHECKS_TOP_NETLIST) \
	  $(CHECKS_PART_NETLIST) --top wga_top --build $(CHECKS_BUILD)/scan_shift_top)

checks_flat = TOP_NETLIST=$(CHECKS_TOP_NETLIST) PART_NETLIST=$(CHECKS_PART_NETLIST) FLAT_SDC=$(CHECKS_TOP_SDC)

# both corners run, and the target fails if either does
checks-flat-timing: $(CHECKS_TOP_SDC)
	@status=0; \
	( $(call checks_run,flat_timing_ss,$(checks_flat) FLAT_CORNER=ss TOP_SPEF=$(CHECKS_TOP_SPEF_SS) \
	  PART_SPEF=$(CHECKS_PART_SPEF_SS) $(CHECKS_STA) flow/checks/flat_timing.tcl) ) || status=1; \
	( $(call checks_run,flat_timing_ff,$(checks_flat) FLAT_CORNER=ff TOP_SPEF=$(CHECKS_TOP_SPEF_FF) \
	  PART_SPEF=$(CHECKS_PART_SPEF_FF) $(CHECKS_STA) flow/checks/flat_timing.tcl) ) || status=1; \
	exit $$status

# Each level runs at every corner in both modes, goes on past a failure so that
# every figure is printed, and then fails. A corner whose SPEF is missing fails.
checks_slew_runs = status=0; $(foreach corner,SS TT FF,$(foreach mode,func shift, \
  ( $(call checks_run,slew_limits_$(1)_$(mode)_$(corner),SLEW_NETLIST=$(CHECKS_$(2)_NETLIST) SLEW_TOP=wga_$(1) \
  SLEW_SPEF=$(CHECKS_$(2)_SPEF_$(corner)) SLEW_SDC=flow/sdc/wga_$(1).$(mode).sdc SLEW_CORNER=$(corner) \
  $(if $(3),SLEW_LIBS=$($(3)_$(corner))) $(CHECKS_STA) flow/checks/slew_limits.tcl) ) || status=1;)) exit $$status

checks-slew-limits: checks-slew-limits-part checks-slew-limits-top
checks-slew-limits-part: $(GRADE_FILES)
	@$(call checks_slew_runs,part,PART)
checks-slew-limits-top: $(GRADE_FILES)
	@$(call checks_slew_runs,top,TOP,CHECKS_PART_LIB)

# Sign-off holds a pin's setup uncertainty to the bar of every clock of the mode,
# ring_clk's 300 ps too, so at the top this check stands in: every pin with an
# uncertainty of its own carries both checks and is reached by clk alone.
checks_pin_runs = status=0; $(foreach mode,func shift, \
  ( $(call checks_run,pin_uncertainty_$(1)_$(mode),PIN_NETLIST=$(CHECKS_$(2)_NETLIST) PIN_TOP=wga_$(1) \
  PIN_SDC=flow/sdc/wga_$(1).$(mode).sdc $(if $(3),PIN_LIBS=$(3)) $(CHECKS_STA) flow/checks/pin_uncertainty.tcl) ) \
  || status=1;) exit $$status

checks-pin-uncertainty: checks-pin-uncertainty-part checks-pin-uncertainty-top
checks-pin-uncertainty-part: $(GRADE_FILES)
	@$(call checks_pin_runs,part,PART)
checks-pin-uncertainty-top: $(GRADE_FILES)
	@$(call checks_pin_runs,top,TOP,$(CHECKS_PART_LIB_TT))

# placed partition in CI: SLVT is judged, utilization only reported
checks-placed:
	@$(call checks_run,slvt_share_placed,CHECK_DB=$(CHECKS_PART_PLACED_DB) $(CHECKS_OPENROAD) flow/checks/slvt_share.tcl)
	@$(call checks_run,utilization_placed,CHECK_DB=$(CHECKS_PART_PLACED_DB) $(CHECKS_OPENROAD) flow/checks/utilization.tcl)

# every check on its bad input
checks-bad:
	@python3 $(CHECKS_CASES)/unreset_register.py rtl/part/wga_drain.sv active_q $(CHECKS_BUILD)/cases/wga_drain.sv
	@$(call checks_expect,bad_four_state,unknown samples,python3 flow/checks/four_state.py \
	  --replace rtl/part/wga_drain.sv=$(CHECKS_BUILD)/cases/wga_drain.sv --build $(CHECKS_BUILD)/cases/four_state)
	@$(call checks_expect,bad_slvt_share,limit 35%,CHECK_DB=$(CHECKS_CASES)/slvt_over.def \
	  $(CHECKS_OPENROAD) flow/checks/slvt_share.tcl)
	@$(call checks_expect,bad_utilization,routed limit,CHECK_DB=$(CHECKS_CASES)/utilization_low.def \
	  $(CHECKS_OPENROAD) flow/checks/utilization.tcl)
	@$(call checks_expect,bad_channels,planned MX,CHECK_DB=$(CHECKS_CASES)/channels_bad.def \
	  CHECK_LEFS=$(CHECKS_CASES)/wga_part_stub.lef $(CHECKS_OPENROAD) flow/checks/channels.tcl)
	@$(call checks_expect,bad_clock_layers,piece on M3,CHECK_DB=$(CHECKS_CASES)/clock_low_trunk.def \
	  $(CHECKS_OPENROAD) flow/checks/clock_layers.tcl)
	@$(call checks_run,good_scan_shift,python3 flow/checks/scan_shift.py $(CHECKS_CASES)/scan_small.v \
	  --build $(CHECKS_BUILD)/cases/scan_small)
	@python3 $(CHECKS_CASES)/damage_chain.py $(CHECKS_CASES)/scan_small.v $(CHECKS_BUILD)/cases/scan_broken.v --mode break
	@$(call checks_expect,bad_scan_shift_broken,stops at net,python3 flow/checks/scan_shift.py \
	  $(CHECKS_BUILD)/cases/scan_broken.v --build $(CHECKS_BUILD)/cases/scan_broken)
	@python3 $(CHECKS_CASES)/damage_chain.py $(CHECKS_CASES)/scan_small.v $(CHECKS_BUILD)/cases/scan_inverted.v --mode invert
	@$(call checks_expect,bad_scan_shift_inverted,bits wrong,python3 flow/checks/scan_shift.py \
	  $(CHECKS_BUILD)/cases/scan_inverted.v --build $(CHECKS_BUILD)/cases/scan_inverted)
	@$(call checks_expect,bad_flat_timing,spread,FLAT_TOP=flat_top \
	  TOP_NETLIST=$(CHECKS_CASES)/flat_top.v PART_NETLIST=$(CHECKS_CASES)/flat_part.v \
	  TOP_SPEF=$(CHECKS_CASES)/flat_top.spef PART_SPEF=$(CHECKS_CASES)/flat_part.spef \
	  FLAT_SDC=$(CHECKS_CASES)/flat_small.sdc $(CHECKS_STA) flow/checks/flat_timing.tcl)
	@$(call checks_expect,bad_flat_level,level limit,FLAT_TOP=flat_top \
	  TOP_NETLIST=$(CHECKS_CASES)/flat_top_level_skew.v PART_NETLIST=$(CHECKS_CASES)/flat_part.v \
	  TOP_SPEF=$(CHECKS_CASES)/flat_top.spef PART_SPEF=$(CHECKS_CASES)/flat_part.spef \
	  FLAT_SDC=$(CHECKS_CASES)/flat_small.sdc $(CHECKS_STA) flow/checks/flat_timing.tcl)
	@$(call checks_run,good_slew_limits,SLEW_NETLIST=$(CHECKS_CASES)/slew_small.v SLEW_TOP=slew_small \
	  SLEW_SPEF=$(CHECKS_CASES)/slew_good.spef SLEW_SDC=$(CHECKS_CASES)/slew_small.func.sdc SLEW_CORNER=SS \
	  $(CHECKS_STA) flow/checks/slew_limits.tcl)
	@$(call checks_expect,bad_slew_limits,2 on clock paths,SLEW_NETLIST=$(CHECKS_CASES)/slew_small.v \
	  SLEW_TOP=slew_small SLEW_SPEF=$(CHECKS_CASES)/slew_bad.spef SLEW_SDC=$(CHECKS_CASES)/slew_small.func.sdc \
	  SLEW_CORNER=SS $(CHECKS_STA) flow/checks/slew_limits.tcl)
	@$(call checks_run,good_pin_uncertainty,PIN_NETLIST=$(CHECKS_CASES)/slew_small.v PIN_TOP=slew_small \
	  PIN_SDC=$(CHECKS_CASES)/pin_uncertainty_good.sdc $(CHECKS_STA) flow/checks/pin_uncertainty.tcl)
	@$(call checks_expect,bad_pin_uncertainty,3 faults,PIN_NETLIST=$(CHECKS_CASES)/slew_small.v \
	  PIN_TOP=slew_small PIN_SDC=$(CHECKS_CASES)/pin_uncertainty_bad.sdc $(CHECKS_STA) flow/checks/pin_uncertainty.tcl)
