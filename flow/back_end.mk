# Clock tree, routing and the final views of each level

PYTHON_EXE ?= python3
KLAYOUT := klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
back_end_files := flow/back_end.tcl $(flow_files)
final_files := flow/final.tcl flow/final_timing.tcl flow/final_report.tcl
kit_lefs := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
kit_gds := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
block_gds = $(foreach block,$(blocks_$(1)),$(BUILD)/$(block)/6_final.gds)

# Run a KLayout step, with its log under the level's folder
define klayout_step
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)"
	@$(gate) 1 $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

cts_script_aca_top := flow/cts_top.tcl

define back_end_rules
# Clock tree and repair in functional mode, then hold repair in shift mode
cts_script_$(1) ?= flow/cts.tcl
$(BUILD)/$(1)/4_cts.digest: FORCE | $(BUILD)/$(1)/3_2_place.odb
	$$(call digest,$(BUILD)/$(1)/3_2_place.odb $$(cts_script_$(1)) flow/shift_hold.tcl $(back_end_files) $$(call settings_files,$(1)) $$(call sdc_files,$(1)))

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_cts.digest
	$$(call stage,$(1),4_1_cts,$$(cts_script_$(1)))
	$$(call stage,$(1),4_2_shift_hold,flow/shift_hold.tcl)

cts-$(1): $(BUILD)/$(1)/4_cts.odb

# Global routing with repair, then fill and detailed routing
$(BUILD)/$(1)/5_1_grt.digest: FORCE | $(BUILD)/$(1)/4_cts.odb
	$$(call digest,$(BUILD)/$(1)/4_cts.odb flow/global_route.tcl $(back_end_files) $$(call settings_files,$(1)) $$(call sdc_files,$(1)))

$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/5_1_grt.digest
	$$(call stage,$(1),5_1_grt,flow/global_route.tcl)

$(BUILD)/$(1)/5_2_route.digest: FORCE | $(BUILD)/$(1)/5_1_grt.odb
	$$(call digest,$(BUILD)/$(1)/5_1_grt.odb flow/route.tcl $(back_end_files) $$(call settings_files,$(1)))

$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/5_2_route.digest
	$$(call stage,$(1),5_2_route,flow/route.tcl)

route-$(1): $(BUILD)/$(1)/5_2_route.odb

# Repair what the extracted parasitics still miss in either mode: setup by threshold-voltage swaps, then hold
# misses by delay buffers, whose nets are routed in an incremental pass
$(BUILD)/$(1)/5_3_eco.digest: FORCE | $(BUILD)/$(1)/5_2_route.odb
	$$(call digest,$(BUILD)/$(1)/5_2_route.odb flow/eco.tcl flow/eco_apply.tcl flow/hold_eco.tcl flow/hold_eco_apply.tcl $(back_end_files) $$(call settings_files,$(1)) $$(call sdc_files,$(1)))

$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/5_3_eco.digest
	$$(call stage,$(1),5_3_eco_plan,flow/eco.tcl)
	$$(call stage,$(1),5_3_eco,flow/eco_apply.tcl)
	$$(call stage,$(1),5_3_hold_plan_func,flow/hold_eco.tcl,ACA_MODE=func)
	$$(call stage,$(1),5_3_hold_plan_shift,flow/hold_eco.tcl,ACA_MODE=shift)
	$$(call stage,$(1),5_3_hold,flow/hold_eco_apply.tcl)

eco-$(1): $(BUILD)/$(1)/5_3_eco.odb

# Final database, DEF, netlist and parasitics, with the routed timing of both modes
$(BUILD)/$(1)/6_final.digest: FORCE | $(BUILD)/$(1)/5_3_eco.odb
	$$(call digest,$(BUILD)/$(1)/5_3_eco.odb $(final_files) $(back_end_files) $$(call settings_files,$(1)) $$(call sdc_files,$(1)))

$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v &: $(BUILD)/$(1)/6_final.digest
	$$(call stage,$(1),6_final,flow/final.tcl,ACA_ROUTED_STAGE=5_3_eco)
	$$(call stage,$(1),6_report_shift,flow/final_report.tcl,ACA_MODE=shift)

# Stream the GDS from the DEF, the fakeregfiles left empty since they have no layout
# The technology file's LEF paths count from the DEF's folder
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.def $$(call block_gds,$(1))
	$$(call klayout_step,$(1),6_tech,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/$(1)/6_final.lyt \
	  --lef-files $(kit_lefs) $$(foreach block,$(blocks_$(1)),$(BUILD)/$$(block)/$$(block).lef) \
	  --reference-dir $(BUILD)/$(1))
	$$(call klayout_step,$(1),6_gds,env GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(1) \
	  -rd in_def=$(BUILD)/$(1)/6_final.def -rd in_files="$(kit_gds) $$(call block_gds,$(1))" \
	  -rd seal_file= -rd out_file=$$@ -rd tech_file=$(BUILD)/$(1)/6_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

$(BUILD)/$(1)/reports/layout.png: $(BUILD)/$(1)/6_final.gds flow/layout_image.py
	$$(call klayout_step,$(1),6_image,$(KLAYOUT) -zz -rd gds=$$< -rd image=$$@ -r flow/layout_image.py)

final-$(1): $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/reports/layout.png

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1)
endef

# The hold plans time one mode each and run mostly on one core
$(foreach level,$(LEVELS),$(foreach mode,func shift,$(eval threads_$(level)_5_3_hold_plan_$(mode) := 1)))

$(foreach level,$(LEVELS),$(eval $(call back_end_rules,$(level))))
