# Stub concentrator build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := concentrator-place

# A fixed thread count keeps placement and repair repeatable
THREADS ?= 4
BUILD ?= build

export TMPDIR := /tmp
export TERM := xterm

OPENROAD := openroad -exit -no_init -threads $(THREADS)

# A level may take its own thread count (THREADS_stream_partition,
# THREADS_concentrator), so that the partition keeps the count at which its
# layout was signed off while the top, most of whose time is detailed
# routing, takes more cores. Each stage's stamp holds its level's count.
level_threads = $(or $(THREADS_$(1)),$(THREADS))
openroad_of = THREADS=$(call level_threads,$(1)) openroad -exit -no_init -threads $(call level_threads,$(1))
SCAN_STAGE ?= 3_place

# Two designs share the RTL and the flow: release 1.4's (DESIGN=base) with
# the 512x32 alignment SRAMs, and its derivative with the 256x32 ones
# (DESIGN=256), whose levels carry the suffix _256. Every level has its own
# targets; DESIGN picks the pair that signoff, reports and handoff take.
DESIGN ?= 256
ifeq ($(DESIGN),base)
design_suffix :=
else ifeq ($(DESIGN),256)
design_suffix := _256
else
$(error DESIGN is $(DESIGN), not base or 256)
endif
PARTITION_LEVEL := stream_partition$(design_suffix)
TOP_LEVEL := concentrator$(design_suffix)
LEVELS := $(PARTITION_LEVEL) $(TOP_LEVEL)
ALL_LEVELS := stream_partition concentrator stream_partition_256 concentrator_256
partition_of = $(subst concentrator,stream_partition,$(1))

# Files of a level
rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
sdc_files = $(sort $(wildcard constraints/$(subst _256,,$(1)).*.sdc) $(SDC))
flow_files = flow/lib/load.tcl flow/$(1)/setup.tcl

# Partition views, named after the level. The top's early sign-off reads
# those of the partition with its clock tree; the top's flow and sign-off
# read the hand-off views of the routed partition.
view_names_of = $(2)/$(1).lef $(2)/$(1)_slow.lib $(2)/$(1)_typ.lib $(2)/$(1)_fast.lib
abstract_views = $(call view_names_of,$(1),$(BUILD)/$(1)/views_cts)
handoff_views = $(call view_names_of,$(1),$(BUILD)/$(1))
partition := $(BUILD)/stream_partition

# Run a stage only when its inputs have changed. The checkout is laid anew in
# every session while build/ is kept, so file dates cannot be trusted. Each
# stamp holds a hash of the names and contents of the stage's inputs and of
# the thread count. Arguments are the stamp, inputs, outputs and command,
# and the thread count where it is not THREADS.
define stage
	@mkdir -p $(dir $(1))
	@for input in $(2); do \
	  [ -f "$$input" ] || { echo "$(basename $(1)): missing input $$input"; exit 1; }; \
	done; \
	hash=$$( (echo "threads $(or $(5),$(THREADS))"; sha256sum $(2)) | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ] && ls $(3) >/dev/null 2>&1; then \
	  echo "$(basename $(1)): inputs unchanged, skipped"; \
	else \
	  rm -f $(1); \
	  echo "$(basename $(1)): running"; \
	  $(4); \
	  echo "$$hash" > $(1); \
	fi
endef

.PHONY: check flow images
.PHONY: $(foreach level,$(ALL_LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-image $(level)-check $(level)-scan-sim $(level)-early)

flow: $(TOP_LEVEL)-place
images: $(PARTITION_LEVEL)-image $(TOP_LEVEL)-image

# Synthesis
define synth_rules
$(1)-synth:
	$$(call stage,$(BUILD)/$(1)/1_synth.stamp,\
	  flow/synth.tcl designs/$(1).json $$(call rtl_files,$(1)),\
	  $(BUILD)/$(1)/1_synth.v,\
	  LEVEL=$(1) OUT=$(BUILD)/$(1) yosys -q -c flow/synth.tcl 2>&1 \
	    | tee $(BUILD)/$(1)/1_synth.log)
endef
$(foreach level,$(ALL_LEVELS),$(eval $(call synth_rules,$(level))))

# Floorplan and placement of a level
define level_rules
$(1)-floorplan: $(1)-synth
	$$(call stage,$(BUILD)/$(1)/2_floorplan.stamp,\
	  $$(call flow_files,$(1)) flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl $$(call sdc_files,$(1)) \
	    $(BUILD)/$(1)/1_synth.v $(2),\
	  $(BUILD)/$(1)/2_floorplan.odb,\
	  LEVEL=$(1) OUT=$(BUILD)/$(1) SDC=$(SDC) $(call openroad_of,$(1)) flow/lib/floorplan.tcl 2>&1 \
	    | tee $(BUILD)/$(1)/2_floorplan.log,$(call level_threads,$(1)))

$(1)-place: $(1)-floorplan
	$$(call stage,$(BUILD)/$(1)/3_place.stamp,\
	  $$(call flow_files,$(1)) flow/lib/place.tcl flow/lib/spares.tcl flow/lib/scan.tcl $$(call sdc_files,$(1)) \
	    $(BUILD)/$(1)/2_floorplan.odb $(2),\
	  $(BUILD)/$(1)/3_place.odb,\
	  LEVEL=$(1) OUT=$(BUILD)/$(1) SDC=$(SDC) $(call openroad_of,$(1)) flow/lib/place.tcl 2>&1 \
	    | tee $(BUILD)/$(1)/3_place.log,$(call level_threads,$(1)))

# Layout picture of the placed level
$(1)-image: $(1)-place
	LEVEL=$(1) OUT=$(BUILD)/$(1) STAGE=3_place QT_QPA_PLATFORM=offscreen $(call openroad_of,$(1)) flow/lib/image.tcl

# Floorplan and scan targets on the placed level
$(1)-check: $(1)-place
	LEVEL=$(1) OUT=$(BUILD)/$(1) $(call openroad_of,$(1)) scripts/check_floorplan.tcl

# Shift a pattern through every chain of the level at SCAN_STAGE
$(1)-scan-sim: $(1)-place
	LEVEL=$(1) OUT=$(BUILD)/$(1) STAGE=$(SCAN_STAGE) THREADS=$(THREADS) scripts/scan_shift.sh

$(1)-early: $(3)
	signoff run signoff/$(1).toml --early $(4) -D build=$(BUILD) $(5) --out $(BUILD)/signoff/$(1).early -j $(THREADS)
endef

# The top's flow reads the routed partition's views. signoff's early run
# takes the placed partition, and the synthesized top with the views of the
# partition's clock-tree stage, since CI routes neither.
define partition_level_rules
$$(eval $$(call level_rules,$(1),,$(1)-place,$(BUILD)/$(1)/3_place.odb))

# Views of the partition, one session for the LEF and one a corner. With
# several corners loaded every view gets the slow clock-to-output.
.PHONY: $(1)-abstract
$(1)-abstract: $(1)-cts
	$$(call stage,$(BUILD)/$(1)/views_cts/abstract.stamp,\
	  $$(call flow_files,$(1)) flow/lib/abstract.tcl $$(call sdc_files,$(1)) \
	    $(BUILD)/$(1)/4_cts.odb,\
	  $$(call abstract_views,$(1)),\
	  for view in lef slow typ fast; do \
	    LEVEL=$(1) OUT=$(BUILD)/$(1) SOURCE=cts VIEW=$$$$view SDC=$(SDC) $(call openroad_of,$(1)) flow/lib/abstract.tcl 2>&1 \
	      | tee $(BUILD)/$(1)/views_cts/abstract_$$$$view.log; \
	  done,$(call level_threads,$(1)))
endef

define top_level_rules
$$(eval $$(call level_rules,$(1),$$(call handoff_views,$(2)),$(1)-synth $(2)-abstract,$(BUILD)/$(1)/1_synth.v,-D partition=$(BUILD)/$(2)/views_cts))
$(1)-floorplan: $(2)-views
endef

$(foreach level,stream_partition stream_partition_256,$(eval $(call partition_level_rules,$(level))))
$(foreach level,concentrator concentrator_256,$(eval $(call top_level_rules,$(level),$(call partition_of,$(level)))))

# Hand-off views of a routed level, one session a corner
define view_rules
.PHONY: $(1)-views
$(1)-views: $(1)-final
	$$(call stage,$(BUILD)/$(1)/views.stamp,\
	  $$(call flow_files,$(1)) flow/lib/abstract.tcl $$(call sdc_files,$(1)) \
	    $(BUILD)/$(1)/6_final.odb $$(call corner_spefs,$(BUILD)/$(1)/6_final) $(2),\
	  $$(call view_names_of,$(1),$(BUILD)/$(1)),\
	  for view in lef slow typ fast; do \
	    LEVEL=$(1) OUT=$(BUILD)/$(1) SOURCE=final VIEW=$$$$view SDC=$(SDC) $(call openroad_of,$(1)) flow/lib/abstract.tcl 2>&1 \
	      | tee $(BUILD)/$(1)/views_$$$$view.log; \
	  done,$(call level_threads,$(1)))
endef
view_names_of = $(2)/$(1).lef $(2)/$(1)_slow.lib $(2)/$(1)_typ.lib $(2)/$(1)_fast.lib

# Extraction of a stage: nominal, and scaled for each corner as sign-off
# extracts
corner_spefs = $(1).spef $(1)_slow.spef $(1)_typ.spef $(1)_fast.spef

# Clock tree, routing and ECO passes of a level. Arguments are the level and
# the extra inputs of every stage (the top's partition views).
# ECO_SPEF names a folder of sign-off's parasitics (one SPEF a corner), which
# the ECO then times on; without it the route stage's extraction serves.
ECO_SPEF ?=
define layout_rules
.PHONY: $(1)-cts $(1)-route $(1)-eco $(1)-eco2 $(1)-eco3 $(1)-eco4
$(1)-cts: $(1)-place
	$$(call stage,$(BUILD)/$(1)/4_cts.stamp,\
	  $$(call flow_files,$(1)) flow/lib/cts.tcl flow/lib/clocks.tcl flow/$(1)/clock.tcl \
	    $$(call sdc_files,$(1)) $(BUILD)/$(1)/3_place.odb $(2),\
	  $(BUILD)/$(1)/4_cts.odb,\
	  LEVEL=$(1) OUT=$(BUILD)/$(1) SDC=$(SDC) $(call openroad_of,$(1)) flow/lib/cts.tcl 2>&1 \
	    | tee $(BUILD)/$(1)/4_cts.log,$(call level_threads,$(1)))

$(1)-route: $(1)-cts
	$$(call stage,$(BUILD)/$(1)/5_route.stamp,\
	  $$(call flow_files,$(1)) flow/lib/route.tcl flow/lib/extract.tcl \
	    $$(call sdc_files,$(1)) $(BUILD)/$(1)/4_cts.odb $(2),\
	  $(BUILD)/$(1)/5_route.odb $$(call corner_spefs,$(BUILD)/$(1)/5_route),\
	  LEVEL=$(1) OUT=$(BUILD)/$(1) SDC=$(SDC) $(call openroad_of,$(1)) flow/lib/route.tcl 2>&1 \
	    | tee $(BUILD)/$(1)/5_route.log,$(call level_threads,$(1)))

$(1)-eco: $(1)-route
	$$(call stage,$(BUILD)/$(1)/5_1_eco.stamp,\
	  $$(call flow_files,$(1)) flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/clocks.tcl flow/$(1)/eco.tcl \
	    $$(call sdc_files,$(1)) $(BUILD)/$(1)/5_route.odb $$(call corner_spefs,$(BUILD)/$(1)/5_route) $(4) \
	    $$(if $$(ECO_SPEF),$$(wildcard $$(ECO_SPEF)/slow_*.spef $$(ECO_SPEF)/fast_*.spef)),\
	  $(BUILD)/$(1)/5_1_eco.odb $$(call corner_spefs,$(BUILD)/$(1)/5_1_eco),\
	  LEVEL=$(1) OUT=$(BUILD)/$(1) SDC=$(SDC) ECO_SPEF=$$(ECO_SPEF) $(5) $(call openroad_of,$(1)) flow/lib/eco.tcl 2>&1 \
	    | tee $(BUILD)/$(1)/5_1_eco.log,$(call level_threads,$(1)))

# A second pass times the first one's layout on its own extraction, with
# the diodes and rerouted wires in place
$(1)-eco2: $(1)-eco
	$$(call stage,$(BUILD)/$(1)/5_2_eco.stamp,\
	  $$(call flow_files,$(1)) flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/clocks.tcl flow/$(1)/eco.tcl \
	    $$(call sdc_files,$(1)) $(BUILD)/$(1)/5_1_eco.odb $$(call corner_spefs,$(BUILD)/$(1)/5_1_eco) $(4),\
	  $(BUILD)/$(1)/5_2_eco.odb $$(call corner_spefs,$(BUILD)/$(1)/5_2_eco),\
	  LEVEL=$(1) OUT=$(BUILD)/$(1) SDC=$(SDC) ECO_SOURCE=5_1_eco ECO_STAGE=5_2_eco $(5) $(call openroad_of,$(1)) flow/lib/eco.tcl 2>&1 \
	    | tee $(BUILD)/$(1)/5_2_eco.log,$(call level_threads,$(1)))

# A third pass, where the level takes one, splits the nets that the second
# left over a slew or capacitance limit and routes any open net again
$(1)-eco3: $(1)-eco2
	$$(call stage,$(BUILD)/$(1)/5_3_eco.stamp,\
	  $$(call flow_files,$(1)) flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/clocks.tcl flow/$(1)/eco.tcl \
	    $$(call sdc_files,$(1)) $(BUILD)/$(1)/5_2_eco.odb $$(call corner_spefs,$(BUILD)/$(1)/5_2_eco) $(4),\
	  $(BUILD)/$(1)/5_3_eco.odb $$(call corner_spefs,$(BUILD)/$(1)/5_3_eco),\
	  LEVEL=$(1) OUT=$(BUILD)/$(1) SDC=$(SDC) ECO_SOURCE=5_2_eco ECO_STAGE=5_3_eco $(5) $(call openroad_of,$(1)) flow/lib/eco.tcl 2>&1 \
	    | tee $(BUILD)/$(1)/5_3_eco.log,$(call level_threads,$(1)))

# A fourth pass, where the level takes one, repeats the third on its
# extraction
$(1)-eco4: $(1)-eco3
	$$(call stage,$(BUILD)/$(1)/5_4_eco.stamp,\
	  $$(call flow_files,$(1)) flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/clocks.tcl flow/$(1)/eco.tcl \
	    $$(call sdc_files,$(1)) $(BUILD)/$(1)/5_3_eco.odb $$(call corner_spefs,$(BUILD)/$(1)/5_3_eco) $(4),\
	  $(BUILD)/$(1)/5_4_eco.odb $$(call corner_spefs,$(BUILD)/$(1)/5_4_eco),\
	  LEVEL=$(1) OUT=$(BUILD)/$(1) SDC=$(SDC) ECO_SOURCE=5_3_eco ECO_STAGE=5_4_eco $(5) $(call openroad_of,$(1)) flow/lib/eco.tcl 2>&1 \
	    | tee $(BUILD)/$(1)/5_4_eco.log,$(call level_threads,$(1)))

endef

# The final layout of a level from its last stage (arguments: the level,
# the extra inputs of every stage, the top's partition GDS, the last stage's
# target and its output). The GDS merge runs in KLayout's Python, called
# from final.tcl.
define final_rules
.PHONY: $(1)-final
$(1)-final: $(1)-$(4)
	$$(call stage,$(BUILD)/$(1)/6_final.stamp,\
	  $$(call flow_files,$(1)) flow/lib/final.tcl \
	    $(BUILD)/$(1)/$(5).odb $$(call corner_spefs,$(BUILD)/$(1)/$(5)) $(2) $(3),\
	  $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $$(call corner_spefs,$(BUILD)/$(1)/6_final) $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/6_final.png,\
	  LEVEL=$(1) OUT=$(BUILD)/$(1) SDC=$(SDC) FINAL_SOURCE=$(5) QT_QPA_PLATFORM=offscreen $(call openroad_of,$(1)) flow/lib/final.tcl 2>&1 \
	    | tee $(BUILD)/$(1)/6_final.log,$(call level_threads,$(1)))
endef

$(foreach level,stream_partition stream_partition_256,$(eval $(call layout_rules,$(level),,,,)))
$(foreach level,concentrator concentrator_256,$(eval $(call layout_rules,$(level),$(call handoff_views,$(call partition_of,$(level))),,$(call handoff_views,$(call partition_of,$(level))),)))
$(foreach level,concentrator concentrator_256,$(eval $(call view_rules,$(level),$(call handoff_views,$(call partition_of,$(level))))))

# Both levels are built from the tree's RTL by default. REVISION=metal makes
# a metal-only change on an earlier release instead: the base is built from
# BASE_COMMIT in $(BUILD)/base by that commit's Makefile, at the thread
# counts of its release run, and must match the sha256 that the release
# notes give under Release BASE_RELEASE for its final databases and GDS.
# The partition's files are then the base's, and the top's final layout is
# the base with the change made on spare cells by
# flow/concentrator/metal_eco.tcl.
REVISION ?= full
BASE_DIR := $(BUILD)/base
BASE_OPTIONS ?= BUILD=build THREADS=4 THREADS_concentrator=12

# The derivative is always built in full
$(eval $(call final_rules,stream_partition_256,,,eco2,5_2_eco))
$(eval $(call view_rules,stream_partition_256,))
# The derivative's top takes a fourth ECO pass, which splits or upsizes
# what the third left over a slew or capacitance limit on its extraction
$(eval $(call final_rules,concentrator_256,$(call handoff_views,stream_partition_256),$(BUILD)/stream_partition_256/6_final.gds,eco4,5_4_eco))
concentrator_256-final: stream_partition_256-final

ifeq ($(REVISION),full)
$(eval $(call final_rules,stream_partition,,,eco2,5_2_eco))
$(eval $(call view_rules,stream_partition,))
$(eval $(call final_rules,concentrator,$(call handoff_views,stream_partition),$(partition)/6_final.gds,eco3,5_3_eco))
concentrator-final: stream_partition-final
else ifeq ($(REVISION),metal)
ifeq ($(and $(BASE_COMMIT),$(BASE_RELEASE)),)
$(error REVISION=metal needs BASE_COMMIT, the commit of the release that the change starts from, and BASE_RELEASE, that release as the release notes name it)
endif

# Build the base and check it against the release notes. The base's own
# make skips what its stamps show as built. An earlier metal revision's
# Makefile runs git archive in its folder, which is no checkout, so the
# sub-make is given this repository's git folder. The sub-make inherits no
# variable from this command line, because one such as BASE_COMMIT would
# override the base's own.
.PHONY: base
base: MAKEOVERRIDES :=
base:
	@if [ "$$(cat $(BASE_DIR)/.base_commit 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	  echo "base: unpacking commit $(BASE_COMMIT) into $(BASE_DIR)"; \
	  rm -rf $(BASE_DIR); \
	  mkdir -p $(BASE_DIR); \
	  git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR); \
	  echo $(BASE_COMMIT) > $(BASE_DIR)/.base_commit; \
	fi
	GIT_DIR=$(CURDIR)/.git $(MAKE) -C $(BASE_DIR) $(BASE_OPTIONS) stream_partition-views concentrator-views
	scripts/check_base.sh --notes doc/release_notes.rst --build $(BASE_DIR)/build --release $(BASE_RELEASE)

# Take the partition's layout, views and stage files from the base
.PHONY: stream_partition-final stream_partition-views
stream_partition-final stream_partition-views: base
	mkdir -p $(partition)
	cp -a $(BASE_DIR)/build/stream_partition/. $(partition)/

# Make the change on the base's top with spare cells only
.PHONY: concentrator-metal-eco
concentrator-metal-eco: base stream_partition-views
	$(call stage,$(BUILD)/concentrator/7_metal_eco.stamp,\
	  $(call flow_files,concentrator) flow/concentrator/metal_eco.tcl flow/lib/extract.tcl \
	    $(call sdc_files,concentrator) $(BASE_DIR)/build/concentrator/6_final.odb $(call handoff_views,stream_partition),\
	  $(BUILD)/concentrator/7_metal_eco.odb $(call corner_spefs,$(BUILD)/concentrator/7_metal_eco),\
	  LEVEL=concentrator OUT=$(BUILD)/concentrator BASE=$(BASE_DIR)/build/concentrator SDC=$(SDC) $(call openroad_of,concentrator) flow/concentrator/metal_eco.tcl 2>&1 \
	    | tee $(BUILD)/concentrator/7_metal_eco.log,$(call level_threads,concentrator))

$(eval $(call final_rules,concentrator,$(call handoff_views,stream_partition),$(partition)/6_final.gds,metal-eco,7_metal_eco))

# Sign-off's equivalence check reads the top's netlist synthesized from the
# tree's RTL, which the metal path does not otherwise build
signoff: concentrator-synth

else
$(error REVISION is $(REVISION), not full or metal)
endif

# Rebuild release 1.3's layout from its own commit with that commit's
# Makefile, and check its final files against the release notes. Its base
# rule runs git archive in the unpacked folder, which is no checkout, so the
# sub-make is given this repository's git folder and none of this command
# line's variables. The base inside it is built at the thread counts that
# its Makefile sets.
RELEASE_1_3_COMMIT := 1a4e961c65520f0c00c906883ffc09448a3f878e
RELEASE_1_3_DIR := $(BUILD)/release_1_3
.PHONY: release-1.3
release-1.3: MAKEOVERRIDES :=
release-1.3:
	@if [ "$$(cat $(RELEASE_1_3_DIR)/.release_commit 2>/dev/null)" != "$(RELEASE_1_3_COMMIT)" ]; then \
	  echo "release-1.3: unpacking commit $(RELEASE_1_3_COMMIT) into $(RELEASE_1_3_DIR)"; \
	  rm -rf $(RELEASE_1_3_DIR); \
	  mkdir -p $(RELEASE_1_3_DIR); \
	  git archive $(RELEASE_1_3_COMMIT) | tar -x -C $(RELEASE_1_3_DIR); \
	  echo $(RELEASE_1_3_COMMIT) > $(RELEASE_1_3_DIR)/.release_commit; \
	fi
	GIT_DIR=$(CURDIR)/.git $(MAKE) -C $(RELEASE_1_3_DIR) REVISION=metal BUILD=build \
	  THREADS=$(THREADS) THREADS_concentrator=$(or $(THREADS_concentrator),12) \
	  stream_partition-final concentrator-final
	scripts/check_base.sh --notes doc/release_notes.rst --build $(RELEASE_1_3_DIR)/build --release 1.3

# Rebuild release 1.4's layout from its own commit in the same way, at the
# thread counts of its release run (run N1). The commit is the one after
# release 1.4 (cdd2df5), whose stage inputs are the same.
RELEASE_1_4_COMMIT := 8c10fb50cbd23a1c4e11fdd487a4606b6df527c3
RELEASE_1_4_DIR := $(BUILD)/release_1_4
.PHONY: release-1.4
release-1.4: MAKEOVERRIDES :=
release-1.4:
	@if [ "$$(cat $(RELEASE_1_4_DIR)/.release_commit 2>/dev/null)" != "$(RELEASE_1_4_COMMIT)" ]; then \
	  echo "release-1.4: unpacking commit $(RELEASE_1_4_COMMIT) into $(RELEASE_1_4_DIR)"; \
	  rm -rf $(RELEASE_1_4_DIR); \
	  mkdir -p $(RELEASE_1_4_DIR); \
	  git archive $(RELEASE_1_4_COMMIT) | tar -x -C $(RELEASE_1_4_DIR); \
	  echo $(RELEASE_1_4_COMMIT) > $(RELEASE_1_4_DIR)/.release_commit; \
	fi
	GIT_DIR=$(CURDIR)/.git $(MAKE) -C $(RELEASE_1_4_DIR) BUILD=build THREADS=4 THREADS_concentrator=10 \
	  stream_partition-views concentrator-views
	scripts/check_base.sh --notes doc/release_notes.rst --build $(RELEASE_1_4_DIR)/build --release 1.4

# Four-state reset simulation of both levels in Icarus
.PHONY: four-state
four-state:
	scripts/four_state.sh $(foreach level,$(LEVELS),--level $(level)) --out $(BUILD)/four_state$(design_suffix)

# Mask layers that a metal-only change made, from the base's GDS and the
# final GDS of each level. The partition may change no layer, the top only
# Metal1 to TopMetal1 and their vias.
.PHONY: eco-layers
eco-layers:
	mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) scripts/gds_layers.py --base $(BASE_DIR)/build/stream_partition/6_final.gds \
	  --changed $(partition)/6_final.gds --top stream_partition --allowed '' \
	  --out $(BUILD)/reports/gds_layers_stream_partition.txt
	$(PYTHON_EXE) scripts/gds_layers.py --base $(BASE_DIR)/build/concentrator/6_final.gds \
	  --changed $(BUILD)/concentrator/6_final.gds --top concentrator \
	  --out $(BUILD)/reports/gds_layers_concentrator.txt

# Sign-off of both levels from their final layouts, the partition first,
# since the top's run needs the partition's run to have passed, then the
# project's own scripts on sign-off's netlists and parasitics. Every step
# runs even when an earlier one fails, and the target fails if any did.
# A metal-only change signs the top off with a configuration of its own,
# which holds a [frozen] table on the base (SIGNOFF_CONFIG_concentrator).
# The partition keeps its own, since sign-off refuses a frozen check whose
# start is the final layout itself and check_base.sh holds its files to
# the base.
SIGNOFF_JOBS ?= $(THREADS)
# SIGNOFF_FLAGS=--release applies the release bars in the same run
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG_stream_partition ?= signoff/stream_partition.toml
SIGNOFF_CONFIG_concentrator ?= signoff/concentrator.toml
SIGNOFF_CONFIG_stream_partition_256 ?= signoff/stream_partition_256.toml
SIGNOFF_CONFIG_concentrator_256 ?= signoff/concentrator_256.toml

# Call make through a variable here, since make -n runs every recipe line
# that names $(MAKE) and would start sign-off itself
signoff_make = $(MAKE)
.PHONY: signoff
signoff: $(PARTITION_LEVEL)-views $(TOP_LEVEL)-views
	status=0; \
	mkdir -p $(BUILD)/reports; \
	$(signoff_make) strict-antenna > $(BUILD)/reports/strict_antenna.log 2>&1 & antenna=$$!; \
	signoff run $(SIGNOFF_CONFIG_$(PARTITION_LEVEL)) -D build=$(BUILD) --out $(BUILD)/signoff/$(PARTITION_LEVEL) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(SIGNOFF_CONFIG_$(TOP_LEVEL)) -D build=$(BUILD) --out $(BUILD)/signoff/$(TOP_LEVEL) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(signoff_make) four-state || status=1; \
	$(signoff_make) $(PARTITION_LEVEL)-scan-sim $(TOP_LEVEL)-scan-sim SCAN_STAGE=6_final || status=1; \
	$(signoff_make) reports REPORT_SOURCE=signoff || status=1; \
	$(signoff_make) macro-gap-drc || status=1; \
	$(if $(filter metal,$(REVISION)),$(signoff_make) eco-layers || status=1;) \
	wait $$antenna || status=1; \
	cat $(BUILD)/reports/strict_antenna.log; \
	exit $$status

# The kit's antenna deck made stricter, on the final GDS of both levels at
# once. The top's run takes about half an hour, so sign-off starts it first,
# and each deck takes one thread beside sign-off's own jobs.
STRICT_ANTENNA_THREADS ?= 1
.PHONY: strict-antenna
strict-antenna:
	status=0; \
	runs=; \
	mkdir -p $(BUILD)/reports; \
	for level in $(LEVELS); do \
	  scripts/strict_antenna.sh --level $$level --build $(BUILD) --out $(BUILD)/reports --threads $(STRICT_ANTENNA_THREADS) \
	    > $(BUILD)/reports/strict_antenna_$$level.log 2>&1 & runs="$$runs $$!"; \
	done; \
	for run in $$runs; do wait $$run || status=1; done; \
	cat $(foreach level,$(LEVELS),$(BUILD)/reports/strict_antenna_$(level).log); \
	exit $$status

# The kit's DRC decks in the gaps between neighbouring SRAMs, which
# signoff's drc does not look into (see scripts/macro_gap_drc.sh)
MACRO_GAP_DRC_THREADS ?= 2
.PHONY: macro-gap-drc
macro-gap-drc:
	status=0; \
	for level in $(LEVELS); do \
	  scripts/macro_gap_drc.sh --level $$level --build $(BUILD) --out $(BUILD)/reports --threads $(MACRO_GAP_DRC_THREADS) || status=1; \
	done; \
	exit $$status

# Flat timing across both levels, the hold report and the layout report of
# each level, from the final layouts and their extraction: the flow's
# (REPORT_SOURCE=flow) or sign-off's (REPORT_SOURCE=signoff)
# Every report runs even when an earlier one fails, and the target fails if
# any did
REPORT_SOURCE ?= flow
.PHONY: reports
reports:
	status=0; \
	for level in $(LEVELS); do \
	  scripts/layout_report.sh --level $$level --build $(BUILD) --source $(REPORT_SOURCE) --out $(BUILD)/reports || status=1; \
	done; \
	scripts/flat_timing.sh --level $(TOP_LEVEL) --build $(BUILD) --source $(REPORT_SOURCE) --out $(BUILD)/reports || status=1; \
	scripts/hold_report.sh --level $(TOP_LEVEL) --build $(BUILD) --source $(REPORT_SOURCE) --out $(BUILD)/reports || status=1; \
	exit $$status

# Extra testbenches of levels in Verilator, the derivative's by default. The
# deliberate faults of the sign-off configurations run it on one level each
# (BENCH_LEVELS=concentrator for release 1.4's top).
BENCH_LEVELS ?= stream_partition_256 concentrator_256
.PHONY: benches-256
benches-256:
	tb/run_benches.sh $(BUILD)/benches $(BENCH_LEVELS)

# Continuous integration
check:
	cd model && python3 -m unittest test_model
	tests/cases/check_base_changed_file.sh
	tests/cases/compare_builds_changed_file.sh
	python3 model/generate_cases.py --check
	$(MAKE) four-state DESIGN=base
	$(MAKE) four-state DESIGN=256
	for level in $(ALL_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/$$level.function || exit 1; \
	done
	$(MAKE) stream_partition-place stream_partition_256-place
	$(MAKE) stream_partition-check stream_partition_256-check
	mkdir -p $(BUILD)/cases
	if LEVEL=stream_partition OUT=$(BUILD)/stream_partition CASE=tests/cases/check_floorplan_sram_flipped.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/cases/check_floorplan_sram_flipped.log 2>&1 \
	  || ! grep -q "FAIL: u_sram_a_hi pins on its north edge" $(BUILD)/cases/check_floorplan_sram_flipped.log; then \
	  echo "check_floorplan passed a partition with an SRAM facing away from its band"; exit 1; \
	fi
	if LEVEL=stream_partition_256 OUT=$(BUILD)/stream_partition_256 CASE=tests/cases/check_floorplan_sram_abutted.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/cases/check_floorplan_sram_abutted.log 2>&1 \
	  || ! grep -q "FAIL: u_sram_a_hi.u_sram and u_sram_b_lo.u_sram back to back 0.00 um apart" $(BUILD)/cases/check_floorplan_sram_abutted.log; then \
	  echo "check_floorplan passed a partition with its back-to-back SRAMs abutted"; exit 1; \
	fi
	tests/cases/spare_access_bad_input.sh $(BUILD) $(BUILD)/cases/spare_access 3_place
	tests/cases/macro_gap_drc_abutted.sh $(BUILD)/cases/macro_gap_drc_abutted
	tests/cases/shared_address_late_burst.sh $(BUILD)/cases/shared_address_late_burst
	$(MAKE) stream_partition-early stream_partition_256-early
	$(MAKE) concentrator-early concentrator_256-early

# Hold report of the block on sign-off's files, as the hand-off page
.PHONY: hold-report
hold-report:
	scripts/hold_report.sh --level $(TOP_LEVEL) --build $(BUILD) --source signoff --out $(BUILD)/reports --document doc/hold_report$(design_suffix).rst

# Hand-off views and their check
include flow/handoff.mk
