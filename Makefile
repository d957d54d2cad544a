# Sunflower-ACA

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
BUILD := build
PARTITIONS := aca_tile aca_frontend
LEVELS := $(PARTITIONS) aca_top

OPENROAD := openroad -no_init -exit

# Every tool run waits for its threads among the machine's 15 slots (scripts/threads.sh)
gate := scripts/threads.sh
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: FORCE place check early

# Sources and settings of each level
common_rtl := $(wildcard rtl/pkg/*.sv rtl/lib/*.sv rtl/mem/*.sv)
rtl_aca_tile := $(common_rtl) $(wildcard rtl/tile/*.sv)
rtl_aca_frontend := $(common_rtl) $(wildcard rtl/frontend/*.sv)
rtl_aca_top := $(common_rtl) $(wildcard rtl/tile/*.sv rtl/frontend/*.sv rtl/top/*.sv)
sdc_files = constraints/func/$(1).sdc constraints/shift/$(1).sdc constraints/shared.sdc constraints/sram.sdc
flow_files := flow/common.tcl flow/settings.tcl
settings_files = flow/settings/$(1).tcl $(foreach block,$(blocks_$(1)),flow/settings/$(block).tcl)
pdn_script_aca_tile := flow/pdn/partition.tcl
pdn_script_aca_frontend := flow/pdn/partition.tcl
pdn_script_aca_top := flow/pdn/top.tcl
blocks_aca_top := $(PARTITIONS)
synth_post_aca_top := flow/synth/strip_parameters.tcl
block_views = $(foreach block,$(blocks_$(1)),$(BUILD)/$(block)/$(block).lef $(foreach corner,slow fast,$(BUILD)/$(block)/$(block)_$(corner).lib \
  $(BUILD)/$(block)/$(block)_$(corner).clock))

# Write the digest of a stage's inputs, and touch it only when the digest changes
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Thread counts of the stages, pinned per level and stage as the signed-off databases were built,
# because placement, the tree and the router give results that depend on them
threads_aca_tile := 4
threads_aca_tile_2_2_pdn := 6
threads_aca_tile_3_1_scan := 6
threads_aca_tile_3_2_place := 8
threads_aca_tile_5_3_eco_plan := 6
threads_aca_tile_5_3_eco := 6
threads_aca_frontend := 8
threads_aca_frontend_5_3_eco_plan := 6
threads_aca_frontend_5_3_eco := 6
threads_aca_top := 8
# A0's top router takes 7 threads; B0's takes 12 (eco/b0.mk), and starts once A0's has ended
threads_aca_top_5_2_route := 7

# Run one of the own OpenROAD stages, with its log under the level's folder
stage_threads = $(or $(threads_$(1)_$(2)),$(threads_$(1)),$(THREADS))
define stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)"
	@$(gate) $(call stage_threads,$(1),$(2)) env $(4) LEVEL=$(1) DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) \
	  THREADS=$(call stage_threads,$(1),$(2)) BLOCKS="$(blocks_$(1))" \
	  $(OPENROAD) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

define level_rules
# Synthesis in ORFS
$(BUILD)/$(1)/1_synth.digest: FORCE
	$$(call digest,$$(rtl_$(1)) flow/synth/common.mk flow/synth/$(1).mk constraints/func/$(1).sdc $$(synth_post_$(1)),$(DONT_USE))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.digest
	@echo "$(1): synthesis"
	@mkdir -p $(BUILD)/$(1)/logs
	@$(gate) 1 $$(MAKE) -C $$(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$$(CURDIR)/flow/synth/$(1).mk \
	  PROJECT_ROOT=$$(CURDIR) WORK_HOME=$$(CURDIR)/$(BUILD)/$(1)/orfs NUM_CORES=$$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" clean_synth $(CURDIR)/$(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
	@cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	$$(if $$(synth_post_$(1)),@tclsh $$(synth_post_$(1)) $$@)
	@cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/1_synth_stat.txt

synth-$(1): $(BUILD)/$(1)/1_synth.v

# Floorplan: outline, pins, macros, taps
$(BUILD)/$(1)/2_1_floorplan.digest: FORCE | $(BUILD)/$(1)/1_synth.v $$(call block_views,$(1))
	$$(call digest,$(BUILD)/$(1)/1_synth.v flow/floorplan/$(1).tcl $(flow_files) $$(call settings_files,$(1)) $$(call sdc_files,$(1)) $$(call block_views,$(1)))

$(BUILD)/$(1)/2_1_floorplan.odb: $(BUILD)/$(1)/2_1_floorplan.digest
	$$(call stage,$(1),2_1_floorplan,flow/floorplan/$(1).tcl)

floorplan-$(1): $(BUILD)/$(1)/2_1_floorplan.odb

# Power grid
$(BUILD)/$(1)/2_2_pdn.digest: FORCE | $(BUILD)/$(1)/2_1_floorplan.odb
	$$(call digest,$(BUILD)/$(1)/2_1_floorplan.odb $$(pdn_script_$(1)) $(flow_files) $$(call settings_files,$(1)))

$(BUILD)/$(1)/2_2_pdn.odb: $(BUILD)/$(1)/2_2_pdn.digest
	$$(call stage,$(1),2_2_pdn,$$(pdn_script_$(1)))

pdn-$(1): $(BUILD)/$(1)/2_2_pdn.odb

# Scan flop replacement
$(BUILD)/$(1)/3_1_scan.digest: FORCE | $(BUILD)/$(1)/2_2_pdn.odb
	$$(call digest,$(BUILD)/$(1)/2_2_pdn.odb flow/scan.tcl $(flow_files) $$(call settings_files,$(1)))

$(BUILD)/$(1)/3_1_scan.odb: $(BUILD)/$(1)/3_1_scan.digest
	$$(call stage,$(1),3_1_scan,flow/scan.tcl)

scan-$(1): $(BUILD)/$(1)/3_1_scan.odb

# Placement, chain stitching and repair
$(BUILD)/$(1)/3_2_place.digest: FORCE | $(BUILD)/$(1)/3_1_scan.odb
	$$(call digest,$(BUILD)/$(1)/3_1_scan.odb flow/place.tcl flow/stitch.tcl $(flow_files) $$(call settings_files,$(1)) $$(call sdc_files,$(1)) $$(call block_views,$(1)))

$(BUILD)/$(1)/3_2_place.odb: $(BUILD)/$(1)/3_2_place.digest
	$$(call stage,$(1),3_2_place,flow/place.tcl)

place-$(1): $(BUILD)/$(1)/3_2_place.odb

# Own checks on the placed design
check-$(1): $(BUILD)/$(1)/3_2_place.odb
	@LEVEL=$(1) ODB=$$< $(gate) 1 $(OPENROAD) scripts/check_floorplan.tcl
	@ODB=$$< $(gate) 1 $(OPENROAD) scripts/vt_share.tcl

# The same checks on the final database, fill and decap left out
check-final-$(1): $(BUILD)/$(1)/6_final.odb
	@LEVEL=$(1) ODB=$$< $(gate) 1 $(OPENROAD) scripts/check_floorplan.tcl
	@ODB=$$< $(gate) 1 $(OPENROAD) scripts/vt_share.tcl

# Constraints and taps by signoff
early-$(1): $(BUILD)/$(1)/3_2_place.odb
	@test -f signoff/$(1).toml || { echo "early-$(1): signoff/$(1).toml is missing"; exit 1; }
	$(gate) $$(SIGNOFF_JOBS) signoff run signoff/$(1).toml --early $$< -j $$(SIGNOFF_JOBS)

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-$(1) place-$(1) check-$(1) check-final-$(1) early-$(1)
endef

# Abstracts of a partition for the top: LEF, and Liberty written one corner a session
# They come from the routed partition and its parasitics once its final database exists, else from the placed one.
# The final database is no prerequisite, so that the top never starts a partition's back end.
view_source = $(if $(wildcard $(BUILD)/$(1)/6_final.odb),6_final,3_2_place)
view_inputs = $(BUILD)/$(1)/$(call view_source,$(1)).odb $(if $(filter 6_final,$(call view_source,$(1))),$(BUILD)/$(1)/6_final.spef)

define view_rules
$(BUILD)/$(1)/views.digest: FORCE | $(BUILD)/$(1)/3_2_place.odb
	$$(call digest,$$(call view_inputs,$(1)) flow/abstract.tcl $(flow_files) $$(call settings_files,$(1)) $$(call sdc_files,$(1)))

view_files_$(1) := $(BUILD)/$(1)/$(1).lef $(foreach corner,slow typical fast,$(BUILD)/$(1)/$(1)_$(corner).lib \
  $(BUILD)/$(1)/$(1)_$(corner).clock)

$$(view_files_$(1)) &: $(BUILD)/$(1)/views.digest
	$$(call stage,$(1),4_abstract_slow,flow/abstract.tcl,ACA_CORNER=SS ACA_VIEW_SOURCE=$$(call view_source,$(1)))
	$$(call stage,$(1),4_abstract_typical,flow/abstract.tcl,ACA_CORNER=TT ACA_VIEW_SOURCE=$$(call view_source,$(1)))
	$$(call stage,$(1),4_abstract_fast,flow/abstract.tcl,ACA_CORNER=FF ACA_VIEW_SOURCE=$$(call view_source,$(1)))

abstract-$(1): $$(view_files_$(1))

.PHONY: abstract-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

place: $(foreach level,$(LEVELS),place-$(level))
check: $(foreach level,$(LEVELS),check-$(level))
early: $(foreach level,$(LEVELS),early-$(level))

# Clock tree, routing and the final views
-include flow/back_end.mk

# Models, bench and sign-off runs
SIGNOFF_JOBS ?= 4

.PHONY: model trace function ci images signoff

model:
	$(MAKE) -C model/murphi all

trace:
	python3 model/make_trace.py

function:
	$(gate) $(SIGNOFF_JOBS) signoff run signoff/aca_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function

# Early sign-off of a level that CI does not place, on its synthesized netlist
early-synth-%: $(BUILD)/%/1_synth.v
	$(gate) $(SIGNOFF_JOBS) signoff run signoff/$*.toml --early $< -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*.early

# The test command of continuous integration, for both revisions: signoff's function run (lock, design, bench,
# coverage, mutants), the tile through global placement with its own checks and early run, and the early runs of
# the front end and the top on their synthesized netlists. The steps are prerequisites of one make, so that each
# stage and B0's tree are made once; they run side by side, each tool in its thread slots, every step runs even
# when another fails, and the target fails if any did.
CI_JOBS ?= 8
ci_steps := function check-aca_tile early-aca_tile early-synth-aca_frontend early-synth-aca_top \
  b0-function b0-early-aca_tile b0-early-synth-aca_frontend b0-early-synth-aca_top

ci:
	@$(MAKE) --no-print-directory -k -O -j $(CI_JOBS) $(ci_steps) && echo "ci: done" \
	  || { echo "ci: failed"; exit 1; }

# Every level of both revisions from a clean checkout to GDS, then the sign-off runs and the own checks
# Each step of the release starts as soon as what it reads exists, and its tools wait for their threads in the
# machine's slots. A level's views are written by a new make once its final database exists, since the view
# rules choose their source when the Makefile is read. Steps that run make in the same tree at once never share
# a level. A top's sign-off run reads its partitions' sign-off reports (levels), and a B0 level's run reads
# A0's final database of that level (frozen), so each waits for them. Every check runs, and any failure fails
# the target at the end. build/release.log gives each step's start and end.
RELEASE_JOBS ?= 16
# Sign-off runs hold three slots, so that one fits beside a top's router and an 8-thread stage. Each run is
# mostly one process, and with four slots held it kept the next top stage waiting in a release run.
RELEASE_SIGNOFF_JOBS ?= 3
own_checks := four-state scan-shift scan-shift-self-test flat-timing flat-timing-self-test vt-share-self-test ir-spread \
  ir-spread-self-test \
  $(foreach level,$(LEVELS),check-final-$(level))
own_checks_routed := $(filter-out ir-spread ir-spread-self-test,$(own_checks))
signoff_run_targets := $(foreach level,$(LEVELS),signoff-run-$(level))
.PHONY: own-checks own-checks-routed $(signoff_run_targets)

signoff:
	@mkdir -p $(BUILD)
	@rm -rf $(BUILD)/release-failed
	@echo "$$(date '+%F %T') start at $$(git rev-parse --short HEAD)" >> $(BUILD)/release.log
	@ACA_PRIORITY=2 $(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) release; status=$$?; \
	  if [ -d $(BUILD)/release-failed ]; then echo "failed sign-off runs: $$(ls $(BUILD)/release-failed)"; status=2; fi; \
	  echo "$$(date '+%F %T') end, status $$status" >> $(BUILD)/release.log; exit $$status

# Mark a release step's start and end in build/release.log
release_step = echo "$$(date '+%F %T') $(1) $@" >> $(BUILD)/release.log

# Run a partition's sign-off step so that a failure does not stop the top's run, which reads its report and
# judges it (levels): the failure is kept in build/release-failed, and the make fails at its end
release_keep = $(1) || { mkdir -p $(BUILD)/release-failed; touch $(BUILD)/release-failed/$@; \
  echo "$$(date '+%F %T') failed $@" >> $(BUILD)/release.log; }

release_steps := release-a0-views release-a0-top release-a0-handoff release-a0-checks release-a0-ir \
  $(foreach level,$(LEVELS),release-a0-signoff-$(level)) \
  release-b0-tile release-b0-frontend release-b0-top-synth release-b0-top release-b0-handoff release-b0-checks \
  release-b0-ir $(foreach level,$(LEVELS),release-b0-signoff-$(level))
.PHONY: release $(release_steps)

release: release-a0-checks release-a0-ir release-b0-checks release-b0-ir \
  $(foreach level,$(LEVELS),release-a0-signoff-$(level) release-b0-signoff-$(level))

# Revision A0
release-a0-views: final-aca_tile final-aca_frontend synth-aca_top
	@$(call release_step,start)
	@ACA_PRIORITY=1 $(MAKE) --no-print-directory -j1 abstract-aca_tile abstract-aca_frontend floorplan-aca_top
	@$(call release_step,end)

release-a0-top: release-a0-views
	@$(call release_step,start)
	@ACA_PRIORITY=1 $(MAKE) --no-print-directory -j1 final-aca_top abstract-aca_top
	@$(call release_step,end)

release-a0-handoff: release-a0-top
	@$(MAKE) --no-print-directory -j1 handoff

release-a0-checks: release-a0-handoff
	@$(call release_step,start)
	@ACA_PRIORITY=5 $(MAKE) --no-print-directory -j1 -k own-checks-routed
	@$(call release_step,end)

release-a0-ir: release-a0-signoff-aca_top
	@$(MAKE) --no-print-directory -j1 -k ir-spread ir-spread-self-test

release-a0-signoff-aca_tile release-a0-signoff-aca_frontend: release-a0-signoff-%: release-a0-views
	@$(call release_step,start)
	@$(call release_keep,ACA_PRIORITY=5 $(MAKE) --no-print-directory -j1 signoff-run-$* SIGNOFF_JOBS=$(RELEASE_SIGNOFF_JOBS))
	@$(call release_step,end)

release-a0-signoff-aca_top: release-a0-top release-a0-signoff-aca_tile release-a0-signoff-aca_frontend
	@$(call release_step,start)
	@ACA_PRIORITY=5 $(MAKE) --no-print-directory -j1 signoff-run-aca_top SIGNOFF_JOBS=$(RELEASE_SIGNOFF_JOBS)
	@$(call release_step,end)

# Revision B0, in its own tree
release-b0-tile: floorplan-aca_tile b0-src
release-b0-frontend: floorplan-aca_frontend b0-src
release-b0-tile release-b0-frontend: release-b0-%:
	@$(call release_step,start)
	@$(b0_make) -j1 final-aca_$*
	@$(b0_make) -j1 abstract-aca_$*
	@$(call release_step,end)

release-b0-top-synth: b0-src
	@$(b0_make) -j1 synth-aca_top

release-b0-top: release-b0-tile release-b0-frontend release-b0-top-synth release-a0-views
	@$(call release_step,start)
	@ACA_PRIORITY=1 $(b0_make) -j1 final-aca_top abstract-aca_top
	@$(call release_step,end)

release-b0-handoff: release-b0-top
	@$(b0_make) -j1 handoff

release-b0-checks: release-b0-handoff
	@$(call release_step,start)
	@ACA_PRIORITY=5 $(b0_make) -j1 -k own-checks-routed SIGNOFF_OUT=$(abspath $(b0_dir)/signoff)
	@$(call release_step,end)

release-b0-ir: release-b0-signoff-aca_top
	@$(b0_make) -j1 -k ir-spread ir-spread-self-test SIGNOFF_OUT=$(abspath $(b0_dir)/signoff)

release-b0-signoff-aca_tile release-b0-signoff-aca_frontend: release-b0-signoff-aca_%: release-b0-% release-a0-views
	@$(call release_step,start)
	@$(call release_keep,ACA_PRIORITY=5 $(MAKE) --no-print-directory -j1 b0-signoff-run-aca_$* \
	  SIGNOFF_JOBS=$(RELEASE_SIGNOFF_JOBS))
	@$(call release_step,end)

release-b0-signoff-aca_top: release-b0-top release-a0-top release-b0-signoff-aca_tile release-b0-signoff-aca_frontend
	@$(call release_step,start)
	@ACA_PRIORITY=5 $(MAKE) --no-print-directory -j1 b0-signoff-run-aca_top SIGNOFF_JOBS=$(RELEASE_SIGNOFF_JOBS)
	@$(call release_step,end)

# Sign-off run of one level on its final database, built before
# SIGNOFF_RECORD=--record writes the figures of a release run into runs/signoff.csv
SIGNOFF_RECORD ?=
$(signoff_run_targets): signoff-run-%:
	$(gate) $(SIGNOFF_JOBS) signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$*

own-checks: $(own_checks)

own-checks-routed: $(own_checks_routed)

# Static drop of the top grid with each partition's current spread over its pin shapes, at the sign-off's power
# The sign-off draws a partition's current at the centre of each of its pin straps (see signoff/pending)
# B0 keeps its sign-off runs outside its build folder, so it names their folder
SIGNOFF_OUT ?= $(BUILD)/signoff
ir_spread = ODB=$(BUILD)/aca_top/6_final.odb POWER=$(SIGNOFF_OUT)/aca_top/ir/VDD.tcl $(1) \
  $(gate) 1 $(OPENROAD) scripts/ir_spread.tcl
.PHONY: ir-spread ir-spread-self-test ir-map

ir-spread:
	@mkdir -p $(BUILD)/ir_spread
	@$(call ir_spread,OUT=$(BUILD)/ir_spread/spread) > $(BUILD)/ir_spread/spread.log 2>&1; status=$$?; \
	  grep '^ir_spread' $(BUILD)/ir_spread/spread.log; exit $$status

# Ten times the sign-off's power must fail the check on the drop itself
# A failure for any other reason, such as a missing power table, fails the self-test.
ir-spread-self-test:
	@mkdir -p $(BUILD)/ir_spread
	@if $(call ir_spread,OUT=$(BUILD)/ir_spread/scale10 SCALE=10) > $(BUILD)/ir_spread/scale10.log 2>&1; then \
	  echo "ir-spread-self-test: FAIL, the check passed ten times the power"; exit 1; \
	elif grep -q '^ir_spread: FAIL over the' $(BUILD)/ir_spread/scale10.log; then \
	  echo "ir-spread-self-test: PASS, the check failed ten times the power on its limit"; \
	else echo "ir-spread-self-test: FAIL, the check stopped for another reason"; \
	  grep '^ir_spread: FAIL' $(BUILD)/ir_spread/scale10.log; exit 1; fi

# Drop map of the top from the sign-off's current and voltage files
ir-map:
	python3 scripts/ir_map.py $(SIGNOFF_OUT)/aca_top/ir --png $(BUILD)/ir_spread/ir_map.png

# Hand-off views of a level: routed database and DEF, GDS, LEF, Liberty at each corner, netlist, parasitics and the
# constraints of both modes. The kit's extraction rules hold one RC corner, so one SPEF serves every timing corner.
handoff_views = 6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.spef $(1).lef \
  $(foreach corner,slow typical fast,$(1)_$(corner).lib $(1)_$(corner).clock)
.PHONY: handoff $(foreach level,$(LEVELS),handoff-$(level))

handoff: $(foreach level,$(LEVELS),handoff-$(level))

$(foreach level,$(LEVELS),handoff-$(level)): handoff-%: final-% abstract-%
	@rm -rf $(BUILD)/handoff/$*
	@mkdir -p $(BUILD)/handoff/$*/constraints/func $(BUILD)/handoff/$*/constraints/shift
	@cp $(foreach view,$(call handoff_views,$*),$(BUILD)/$*/$(view)) $(BUILD)/handoff/$*/
	@cp constraints/func/$*.sdc $(BUILD)/handoff/$*/constraints/func/
	@cp constraints/shift/$*.sdc $(BUILD)/handoff/$*/constraints/shift/
	@cp constraints/shared.sdc constraints/sram.sdc $(BUILD)/handoff/$*/constraints/
	@echo "handoff: $* in $(BUILD)/handoff/$*"

# The SLVT share check against a bad input: the placed tile with every cell in SLVT
vt-share-self-test: $(BUILD)/aca_tile/3_2_place.odb
	@mkdir -p $(BUILD)/self_test
	@ODB=$< OUT=$(BUILD)/self_test/aca_tile_slvt.odb $(gate) 1 $(OPENROAD) scripts/slvt_copy.tcl | grep '^slvt_copy'
	@if ODB=$(BUILD)/self_test/aca_tile_slvt.odb $(gate) 1 $(OPENROAD) scripts/vt_share.tcl > $(BUILD)/self_test/vt_share.log 2>&1; then \
	  echo "vt-share-self-test: FAIL, the check passed an all-SLVT tile"; exit 1; \
	elif grep -q '^vt_share: FAIL, over' $(BUILD)/self_test/vt_share.log; then \
	  grep '^vt_share' $(BUILD)/self_test/vt_share.log; \
	  echo "vt-share-self-test: PASS, the check failed the all-SLVT tile on its limit"; \
	else echo "vt-share-self-test: FAIL, the check stopped for another reason"; \
	  tail -5 $(BUILD)/self_test/vt_share.log; exit 1; fi

# Flat timing of the whole hierarchy on every level's final netlist and parasitics, a session for each mode and corner
flat_checks := $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-$(mode)-$(corner)))
.PHONY: vt-share-self-test flat-timing flat-timing-self-test $(flat_checks)

flat-timing: $(flat_checks)

$(flat_checks): flat-timing-%:
	@mkdir -p $(BUILD)/flat_timing
	@echo "flat-timing: $*"
	@MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) BUILD=$(BUILD) $(gate) 1 sta -no_init -exit scripts/flat_timing.tcl \
	  > $(BUILD)/flat_timing/$*.log 2>&1 || { tail -30 $(BUILD)/flat_timing/$*.log; exit 1; }
	@grep '^flat: [a-z]* [A-Z]* setup' $(BUILD)/flat_timing/$*.log

flat-timing-self-test:
	BUILD=$(BUILD) $(gate) 1 scripts/flat_timing_self_test.sh

# Scan shift simulation of every chain of every level on the final netlists
# It has no prerequisite, so that it never starts a back end, and a missing netlist fails it
SCAN_SHIFT_ARGS ?=
.PHONY: scan-shift scan-shift-self-test $(foreach level,$(LEVELS),scan-shift-$(level))

scan-shift:
	$(gate) 2 python3 scripts/scan_shift.py $(SCAN_SHIFT_ARGS) $(LEVELS)

$(foreach level,$(LEVELS),scan-shift-$(level)): scan-shift-%:
	$(gate) 2 python3 scripts/scan_shift.py $(SCAN_SHIFT_ARGS) $*

# Broken copies of the tile netlist, each of which must fail
scan-shift-self-test:
	$(gate) 2 python3 scripts/scan_shift.py $(SCAN_SHIFT_ARGS) --self-test

# Four-state reset check of the RTL in Icarus Verilog, after its self-test
.PHONY: four-state four-state-tile-gates

four-state:
	$(gate) 1 python3 scripts/four_state.py --self-test
	$(gate) 1 python3 scripts/four_state.py

# The same check on the routed tile netlist, which this rule never builds
four-state-tile-gates:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/four_state.py --level aca_tile --netlist $(BUILD)/aca_tile/6_final.v

# Cell area by origin and hold buffers by path of a level's saved stages
area_stages := 2_2_pdn 3_1_scan 3_2_place 4_1_cts 4_cts 5_1_grt 5_2_route 5_3_eco 6_final
.PHONY: $(foreach level,$(LEVELS),area-$(level))

$(foreach level,$(LEVELS),area-$(level)): area-%:
	@LEVEL=$* ODBS="$(foreach stage,$(area_stages),$(BUILD)/$*/$(stage).odb)" $(gate) 1 $(OPENROAD) scripts/area_classes.tcl \
	  > $(BUILD)/$*/reports/area_classes.txt 2>&1 || { tail -20 $(BUILD)/$*/reports/area_classes.txt; exit 1; }
	@LEVEL=$* ODB=$(BUILD)/$*/6_final.odb $(gate) 1 $(OPENROAD) scripts/hold_paths.tcl \
	  > $(BUILD)/$*/reports/hold_paths.txt 2>&1 || { tail -20 $(BUILD)/$*/reports/hold_paths.txt; exit 1; }
	@echo "area-$*: $(BUILD)/$*/reports/area_classes.txt and hold_paths.txt"

# Layout pictures of the placed or final databases
images:
	@for level in $(LEVELS); do \
	  odb=$(BUILD)/$$level/6_final.odb; test -f $$odb || odb=$(BUILD)/$$level/3_2_place.odb; \
	  echo "images: $$level from $$odb"; \
	  QT_QPA_PLATFORM=offscreen ODB=$$odb IMAGE=runs/$$level.png \
	    BLOCK_LEFS="$(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).lef)" \
	    $(OPENROAD) scripts/layout_image.tcl > $(BUILD)/$$level/logs/image.log 2>&1 || exit 1; \
	done

# Revision B0, built from a patched copy of this tree
-include eco/b0.mk
