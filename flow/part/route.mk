# clock tree, routing, final database, GDS and views of the partition
ROUTE_STAGES := 4_1_cts 4_2_repair 5_1_global_route $(if $(filter 1,$(TRUNK_AHEAD)),5_2_trunk_stacks 5_2_trunk_upper) 5_2_detail_route 5_3_eco 6_1_final
ROUTE_COMMON := flow/part/corners.tcl flow/scripts/clock_trunk.tcl $(PART_COMMON)
ROUTE_CHAIN := 3_4_detail_place $(ROUTE_STAGES)
route_output = $(if $(filter 6_1_final,$(1)),final,$(1))
# the clock trunk route's procedures, read by the stages from 5_2_trunk_stacks to
# 5_2_detail_route, whose stamps also hold the TRUNK_AHEAD setting
route_extra = $(if $(filter 5_2_%,$(1)),flow/scripts/trunk_ahead.tcl)

# $(call route_stage_rule,STAGE,PREVIOUS)
define route_stage_rule
$(STAMPS)/part-$(1).hash: $(STAMPS)/part-$(2).hash $(STAMPS)/grade.hash FORCE
	$$(call content_stamp,flow/part/$(1).tcl $(call route_extra,$(1)) $(ROUTE_COMMON) $(STAMPS)/part-$(2).hash,$(if $(filter 5_2_%,$(1)),trunk_ahead=$(TRUNK_AHEAD)))

$(PART_BUILD)/$(call route_output,$(1)).odb: $(STAMPS)/part-$(1).hash | $(PART_BUILD)/$(call route_output,$(2)).odb $(GRADE_FILES)
	$(OPENROAD) -threads $(PART_THREADS) -log $(PART_BUILD)/$(1).log flow/part/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(PART_BUILD)/$(1).log; exit 1; }
endef

$(foreach index,$(shell seq 2 $(words $(ROUTE_CHAIN))), \
  $(eval $(call route_stage_rule,$(word $(index),$(ROUTE_CHAIN)),$(word $(shell expr $(index) - 1),$(ROUTE_CHAIN)))))

.PHONY: part-cts part-route part-final part-gds part-views part-picture
part-cts: $(PART_BUILD)/4_2_repair.odb
part-route: $(PART_BUILD)/5_2_detail_route.odb
part-final: $(PART_BUILD)/final.gds
part-views: $(PART_BUILD)/views/views.log
part-picture: runs/wga_part_routed.png

# GDS
# KLayout finds the LEFs of its technology file relative to the DEF, so the file is
# written beside the DEF.
PART_GDS_INPUTS := $(addprefix $(KIT_DIR)/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)
PART_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(addprefix $(KIT_DIR)/lef/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef SL_1x_220121a.lef) \
	$(KIT_DIR)/lef/fakeram7_256x32.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef

$(STAMPS)/part-gds.hash: $(STAMPS)/part-6_1_final.hash FORCE
	$(call content_stamp,$(STAMPS)/part-6_1_final.hash $(PART_GDS_INPUTS) $(PART_LEFS))

$(PART_BUILD)/final.gds: $(STAMPS)/part-gds.hash | $(PART_BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(PART_BUILD)/klayout.lyt --reference-dir $(PART_BUILD) --lef-files $(PART_LEFS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=wga_part -rd in_def=$(PART_BUILD)/final.def \
	  -rd in_files="$(PART_GDS_INPUTS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(PART_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PART_BUILD)/6_gds.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/6_gds.log; exit 1; }

# views for the top, one corner a session
$(STAMPS)/part-views.hash: $(STAMPS)/part-6_1_final.hash FORCE
	$(call content_stamp,flow/part/6_2_views.tcl $(ROUTE_COMMON) $(STAMPS)/part-6_1_final.hash)

$(PART_BUILD)/views/views.log: $(STAMPS)/part-views.hash | $(PART_BUILD)/final.odb $(GRADE_FILES)
	@mkdir -p $(@D)
	@rm -f $@.new
	@set -e; for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner $(OPENROAD) -threads $(PART_THREADS) -log $(@D)/views_$$corner.log \
	    flow/part/6_2_views.tcl > /dev/null 2>&1 || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	  cat $(@D)/views_$$corner.log >> $@.new; \
	done
	mv $@.new $@

# layout picture for the README
runs/wga_part_routed.png: $(PART_BUILD)/final.gds flow/part/6_3_picture.py
	klayout -zz -rd gds=$< -rd png=$@ -rd size=800 \
	  -r flow/part/6_3_picture.py
