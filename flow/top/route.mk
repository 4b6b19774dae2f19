TOP_ROUTE_STAGES := 4_1_cts 4_2_repair 5_1_global_route $(if $(filter 1,$(TRUNK_AHEAD)),5_2_trunk_stacks 5_2_trunk_upper) 5_2_detail_route 5_3_eco 6_1_fill
TOP_ROUTE_COMMON := flow/top/settings.tcl flow/scripts/kit.tcl flow/scripts/report.tcl flow/scripts/clock_trunk.tcl $(TOP_SDC) \
	$(VIEWS_DIR)/wga_part.lef $(VIEWS_DIR)/wga_part_slow.lib $(VIEWS_DIR)/wga_part_fast.lib $(STAMPS)/grade.hash
TOP_ROUTE_CHAIN := 3_4_detail_place $(TOP_ROUTE_STAGES) 6_2_final
top_route_output = $(if $(filter 6_2_final,$(1)),final,$(1))
# the clock trunk route's procedures, read by the stages from 5_2_trunk_stacks to
# 5_2_detail_route, whose stamps also hold the TRUNK_AHEAD setting
top_route_extra = $(if $(filter 5_2_%,$(1)),flow/scripts/trunk_ahead.tcl)

.PHONY: top-cts top-route top-final top-picture

top-cts: $(TOP_BUILD)/4_2_repair.odb
top-route: $(TOP_BUILD)/5_2_detail_route.odb
top-final: $(TOP_BUILD)/final.gds
top-picture: runs/wga_top_routed.png

# $(call top_route_rule,STAGE,PREVIOUS)
define top_route_rule
$(STAMPS)/top-$(1).hash: $(STAMPS)/top-$(2).hash $(STAMPS)/grade.hash FORCE
	$$(call content_stamp,flow/top/$(1).tcl $(call top_route_extra,$(1)) $(TOP_ROUTE_COMMON) $(STAMPS)/top-$(2).hash,$(if $(filter 5_2_%,$(1)),trunk_ahead=$(TRUNK_AHEAD)))

$(TOP_BUILD)/$(call top_route_output,$(1)).odb: $(STAMPS)/top-$(1).hash | $(TOP_BUILD)/$(call top_route_output,$(2)).odb $(GRADE_FILES)
	mkdir -p $(TOP_BUILD)/logs
	$(OPENROAD) -threads $(TOP_THREADS) -log $(TOP_BUILD)/logs/$(1).log flow/top/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1; }
endef

$(foreach index,$(shell seq 2 $(words $(TOP_ROUTE_CHAIN))), \
  $(eval $(call top_route_rule,$(word $(index),$(TOP_ROUTE_CHAIN)),$(word $(shell expr $(index) - 1),$(TOP_ROUTE_CHAIN)))))

# GDS
# The kit has no layout for its SRAMs, so the banks here and the partition's own
# macros stay empty cells.
TOP_GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_DIR)/lef/fakeram_256x64.lef $(VIEWS_DIR)/wga_part.lef
# The partition's GDS is a prerequisite, not a file found when make starts: in a
# clean build it does not exist yet then, and the top was streamed with empty
# partitions, which sign-off's lvs failed (second clean build, run wga_top-signoff-13).
TOP_GDS_FILES := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PART_BUILD)/final.gds
TOP_GDS_EMPTY := fake.*

$(TOP_BUILD)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt $(TOP_GDS_LEFS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_GDS_LEFS) --reference-dir $(abspath $(TOP_BUILD))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_BUILD)/klayout.lyt $(TOP_GDS_FILES)
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=wga_top \
	  -rd in_def=$(TOP_BUILD)/final.def -rd in_files="$(TOP_GDS_FILES)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_3_gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/6_3_gds.log; exit 1; }

runs/wga_top_routed.png: $(TOP_BUILD)/final.gds flow/part/6_3_picture.py
	klayout -zz -rd gds=$< -rd lyp=$(KIT_DIR)/KLayout/asap7.lyp -rd png=$@ -rd size=800 \
	  -r flow/part/6_3_picture.py
