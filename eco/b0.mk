# Revision B0

b0_dir := build/b0
b0_src := $(b0_dir)/src
b0_tree := Makefile design.json designs doc rtl tb tests constraints flow model scripts signoff
b0_levels := aca_tile aca_frontend aca_top
b0_partitions := aca_tile aca_frontend
b0_patches = $(sort $(wildcard eco/b0/*.patch))
b0_overlay = $(sort $(shell find eco/b0/flow -type f))
b0_design_aca_tile := designs/aca_tile.json
b0_design_aca_frontend := designs/aca_frontend.json
b0_design_aca_top := design.json
b0_designs := $(foreach level,$(b0_levels),$(b0_dir)/designs/$(level).json)

# A0's floorplans, which the B0 floorplans follow
# Outline, pins, macro places, rows and taps are set there and never change later in A0's flow, so B0's levels
# can be built beside A0's. The sign-off's frozen table still compares B0 with A0's final databases.
A0_ODB_aca_tile ?= $(CURDIR)/$(BUILD)/aca_tile/2_1_floorplan.odb
A0_ODB_aca_frontend ?= $(CURDIR)/$(BUILD)/aca_frontend/2_1_floorplan.odb
A0_ODB_aca_top ?= $(CURDIR)/$(BUILD)/aca_top/2_1_floorplan.odb

# Utilization of each partition's synthesized cells and SRAMs in A0's core
B0_UTILIZATION_PCT := 55.0
B0_UTILIZATION_TOLERANCE_PCT := 0.5

# Run the copied Makefile, whose build folder is a link to build/b0/build
# B0's top router takes 12 threads: its routing is the longest stage of the release, and it follows A0's top
b0_make = $(MAKE) -C $(b0_src) --no-print-directory BUILD=build THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
  threads_aca_top_5_2_route=12 \
  $(foreach level,$(b0_levels),A0_ODB_$(level)=$(abspath $(A0_ODB_$(level))))

.PHONY: b0-src b0-function b0-signoff b0-handoff b0-own-checks

# Digest the committed tree, the own files and the patches, and touch the digest only when it changes
$(b0_dir)/src.digest: FORCE
	@mkdir -p $(@D)
	@{ git rev-parse $(addprefix HEAD:,$(b0_tree)); sha256sum eco/b0.mk eco/b0/design_json.py $(b0_overlay) $(b0_patches); } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "b0: sources or patches changed"; fi
	@git diff --quiet HEAD -- $(b0_tree) || echo "b0: note: uncommitted changes to A0's tree are not in B0"

# Copy the committed tree, add the own flow files and apply the patches in name order
# An own file may add to A0's tree but never replace one of its files.
$(b0_src)/.tree: $(b0_dir)/src.digest
	@echo "b0: A0 tree at $$(git rev-parse --short HEAD), $(words $(b0_patches)) patches"
	@rm -rf $(b0_dir)/src.new $(b0_dir)/src.tar
	@mkdir -p $(b0_dir)/src.new $(b0_dir)/build
	@git archive --output=$(b0_dir)/src.tar HEAD $(b0_tree)
	@tar -xf $(b0_dir)/src.tar -C $(b0_dir)/src.new
	@rm $(b0_dir)/src.tar
	@for file in $(b0_overlay); do \
	  target=$(b0_dir)/src.new/$${file#eco/b0/}; \
	  test ! -e $$target || { echo "b0: $$file would replace A0's $${file#eco/b0/}"; exit 1; }; \
	  mkdir -p $$(dirname $$target) && cp $$file $$target || exit 1; \
	done
	@for patch in $(b0_patches); do \
	  echo "b0: applying $$patch"; \
	  patch -p1 -d $(b0_dir)/src.new --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { echo "b0: $$patch does not apply; the partial tree is left in $(b0_dir)/src.new"; exit 1; }; \
	done
	@ln -s ../build $(b0_dir)/src.new/build
	@rm -rf $(b0_src)
	@mv $(b0_dir)/src.new $(b0_src)
	@cp $< $@
	@echo "b0: tree in $(b0_src)"

# Design descriptions with every path in the B0 tree, for signoff run from the project's root
$(b0_designs): $(b0_dir)/designs/%.json: $(b0_src)/.tree
	@mkdir -p $(@D)
	@python3 eco/b0/design_json.py $(b0_src)/$(b0_design_$*) $(b0_src) $@

b0-src: $(b0_src)/.tree $(b0_designs)

# Stages and own checks of each level in the B0 tree
b0_stages := synth floorplan pdn scan place check cts route eco final check-final abstract handoff scan-shift
b0_stage_targets := $(foreach stage,$(b0_stages),$(foreach level,$(b0_levels),b0-$(stage)-$(level)))
.PHONY: $(b0_stage_targets)

$(b0_stage_targets): b0-%: b0-src
	@$(b0_make) $*

b0-handoff: b0-src
	@$(b0_make) handoff

b0-own-checks: b0-src
	@$(b0_make) -k own-checks SIGNOFF_OUT=$(abspath $(b0_dir)/signoff)

# Utilization of the synthesized partition in A0's core outline
b0_utilization = mkdir -p $(b0_dir)/build/$(1)/logs && \
  { $(gate) 1 env FLOW_HOME=$(FLOW_HOME) LEVEL=$(1) ODB=$(A0_ODB_$(1)) NETLIST=$(b0_dir)/build/$(1)/1_synth.v \
    TARGET_PCT=$(B0_UTILIZATION_PCT) TOLERANCE_PCT=$(B0_UTILIZATION_TOLERANCE_PCT) PENDING=signoff/pending \
    $(OPENROAD) scripts/b0_utilization.tcl > $(b0_dir)/build/$(1)/logs/b0_utilization.log 2>&1 \
    || { tail -20 $(b0_dir)/build/$(1)/logs/b0_utilization.log; false; }; } && \
  grep '^b0_utilization' $(b0_dir)/build/$(1)/logs/b0_utilization.log

b0_utilization_targets := $(foreach level,$(b0_partitions),b0-utilization-$(level))
.PHONY: $(b0_utilization_targets)

$(b0_utilization_targets): b0-utilization-%: b0-synth-%
	@$(call b0_utilization,$*)

# Function of B0's RTL and bench
b0-function: b0-src
	$(gate) $(SIGNOFF_JOBS) signoff run signoff/b0/aca_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(b0_dir)/signoff/function

# Early sign-off of the placed B0 tile and of B0 levels on their synthesized netlists, as A0's in CI
b0_early_synth_targets := $(foreach level,$(b0_levels),b0-early-synth-$(level))
.PHONY: b0-early-aca_tile $(b0_early_synth_targets)

# B0's tile floorplan follows A0's
b0-early-aca_tile: b0-src $(BUILD)/aca_tile/2_1_floorplan.odb
	@$(b0_make) place-aca_tile check-aca_tile
	$(gate) $(SIGNOFF_JOBS) signoff run signoff/b0/aca_tile.toml --early $(b0_dir)/build/aca_tile/3_2_place.odb \
	  -j $(SIGNOFF_JOBS) --out $(b0_dir)/signoff/aca_tile.early

$(b0_early_synth_targets): b0-early-synth-%: b0-synth-%
	$(gate) $(SIGNOFF_JOBS) signoff run signoff/b0/$*.toml --early $(b0_dir)/build/$*/1_synth.v -j $(SIGNOFF_JOBS) \
	  --out $(b0_dir)/signoff/$*.early

# Sign-off run of one level on its final database, with the utilization check of a partition
b0_signoff_targets := $(foreach level,$(b0_levels),b0-signoff-$(level))
.PHONY: $(b0_signoff_targets)

$(b0_signoff_targets): b0-signoff-%: b0-src
	@$(b0_make) final-$* abstract-$*
	@status=0; \
	signoff run signoff/b0/$*.toml -j $(SIGNOFF_JOBS) --out $(b0_dir)/signoff/$* || status=1; \
	$(if $(filter $*,$(b0_partitions)),$(call b0_utilization,$*) || status=1;) \
	exit $$status

# B0's partitions to their final views, after A0's partition floorplans
b0-partitions: floorplan-aca_tile floorplan-aca_frontend b0-src
	@$(b0_make) final-aca_tile final-aca_frontend
	@$(b0_make) abstract-aca_tile abstract-aca_frontend

# B0's top to GDS, after A0's top floorplan and B0's partition views
b0-top: floorplan-aca_top b0-src
	@$(b0_make) final-aca_top

# Sign-off run of one level on its final database, built before, with the utilization check of a partition
b0_signoff_run_targets := $(foreach level,$(b0_levels),b0-signoff-run-$(level))
.PHONY: b0-partitions b0-top $(b0_signoff_run_targets)

$(b0_signoff_run_targets): b0-signoff-run-%:
	@status=0; \
	$(gate) $(SIGNOFF_JOBS) signoff run signoff/b0/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(b0_dir)/signoff/$* || status=1; \
	$(if $(filter $*,$(b0_partitions)),$(call b0_utilization,$*) || status=1;) \
	exit $$status

# Every level of B0 to GDS, partitions first, then the hand-off views, each sign-off run and every own check
b0-signoff: b0-src
	@$(b0_make) final-aca_tile final-aca_frontend abstract-aca_tile abstract-aca_frontend
	@$(b0_make) final-aca_top
	@$(b0_make) handoff
	@status=0; \
	for level in $(b0_levels); do \
	  signoff run signoff/b0/$$level.toml -j $(SIGNOFF_JOBS) --out $(b0_dir)/signoff/$$level || status=1; \
	done; \
	$(foreach level,$(b0_partitions),$(call b0_utilization,$(level)) || status=1;) \
	$(b0_make) -k own-checks SIGNOFF_OUT=$(abspath $(b0_dir)/signoff) || status=1; \
	exit $$status
