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
LEVELS := stream_partition concentrator

# Files of a level
rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
sdc_files = $(sort $(wildcard constraints/$(1).*.sdc) $(SDC))
flow_files = flow/lib/load.tcl flow/$(1)/setup.tcl

# Partition views for the top
partition := $(BUILD)/stream_partition
abstract_views := $(partition)/stream_partition.lef \
  $(partition)/stream_partition_slow.lib \
  $(partition)/stream_partition_typ.lib \
  $(partition)/stream_partition_fast.lib

# Run a stage only when its inputs have changed. The checkout is laid anew in
# every session while build/ is kept, so file dates cannot be trusted. Each
# stamp holds a hash of the names and contents of the stage's inputs and of
# the thread count. Arguments are the stamp, inputs, outputs and command.
define stage
	@mkdir -p $(dir $(1))
	@for input in $(2); do \
	  [ -f "$$input" ] || { echo "$(basename $(1)): missing input $$input"; exit 1; }; \
	done; \
	hash=$$( (echo "threads $(THREADS)"; sha256sum $(2)) | sha256sum | cut -c1-64); \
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
.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-image $(level)-check $(level)-scan-sim $(level)-early)
.PHONY: stream_partition-abstract

flow: concentrator-place
images: stream_partition-image concentrator-image

# Synthesis
stream_partition-synth:
	$(call stage,$(BUILD)/stream_partition/1_synth.stamp,\
	  flow/synth.tcl designs/stream_partition.json $(call rtl_files,stream_partition),\
	  $(BUILD)/stream_partition/1_synth.v,\
	  LEVEL=stream_partition OUT=$(BUILD)/stream_partition yosys -q -c flow/synth.tcl 2>&1 \
	    | tee $(BUILD)/stream_partition/1_synth.log)

concentrator-synth: stream_partition-abstract
	$(call stage,$(BUILD)/concentrator/1_synth.stamp,\
	  flow/synth.tcl designs/concentrator.json $(call rtl_files,concentrator) $(partition)/stream_partition_slow.lib,\
	  $(BUILD)/concentrator/1_synth.v,\
	  LEVEL=concentrator OUT=$(BUILD)/concentrator yosys -q -c flow/synth.tcl 2>&1 \
	    | tee $(BUILD)/concentrator/1_synth.log)

# Floorplan and placement of a level
define level_rules
$(1)-floorplan: $(1)-synth
	$$(call stage,$(BUILD)/$(1)/2_floorplan.stamp,\
	  $$(call flow_files,$(1)) flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl $$(call sdc_files,$(1)) \
	    $(BUILD)/$(1)/1_synth.v $(2),\
	  $(BUILD)/$(1)/2_floorplan.odb,\
	  LEVEL=$(1) OUT=$(BUILD)/$(1) SDC=$(SDC) $(OPENROAD) flow/lib/floorplan.tcl 2>&1 \
	    | tee $(BUILD)/$(1)/2_floorplan.log)

$(1)-place: $(1)-floorplan
	$$(call stage,$(BUILD)/$(1)/3_place.stamp,\
	  $$(call flow_files,$(1)) flow/lib/place.tcl flow/lib/scan.tcl $$(call sdc_files,$(1)) \
	    $(BUILD)/$(1)/2_floorplan.odb $(2),\
	  $(BUILD)/$(1)/3_place.odb,\
	  LEVEL=$(1) OUT=$(BUILD)/$(1) SDC=$(SDC) $(OPENROAD) flow/lib/place.tcl 2>&1 \
	    | tee $(BUILD)/$(1)/3_place.log)

# Layout picture of the placed level
$(1)-image: $(1)-place
	LEVEL=$(1) OUT=$(BUILD)/$(1) STAGE=3_place QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/lib/image.tcl

# Floorplan and scan targets on the placed level
$(1)-check: $(1)-place
	LEVEL=$(1) OUT=$(BUILD)/$(1) $(OPENROAD) scripts/check_floorplan.tcl

# Shift a pattern through every chain of the placed level
$(1)-scan-sim: $(1)-place
	LEVEL=$(1) OUT=$(BUILD)/$(1) THREADS=$(THREADS) scripts/scan_shift.sh

$(1)-early: $(3)
	signoff run signoff/$(1).toml --early $(4) --out $(BUILD)/signoff/$(1).early -j $(THREADS)
endef

# The top reads the partition views. signoff's early run takes the placed
# partition and the synthesized top, which CI does not place.
$(eval $(call level_rules,stream_partition,,stream_partition-place,$(BUILD)/stream_partition/3_place.odb))
$(eval $(call level_rules,concentrator,$(abstract_views),concentrator-synth,$(BUILD)/concentrator/1_synth.v))

# Abstract of the placed partition, one session for the LEF and one a corner.
# With several corners loaded every view gets the slow clock-to-output.
stream_partition-abstract: stream_partition-place
	$(call stage,$(BUILD)/stream_partition/abstract.stamp,\
	  $(call flow_files,stream_partition) flow/lib/abstract.tcl $(call sdc_files,stream_partition) \
	    $(partition)/3_place.odb,\
	  $(abstract_views),\
	  for view in lef slow typ fast; do \
	    LEVEL=stream_partition OUT=$(partition) VIEW=$$view SDC=$(SDC) $(OPENROAD) flow/lib/abstract.tcl 2>&1 \
	      | tee $(partition)/abstract_$$view.log; \
	  done)

# Clock tree, routing and the final layout of the partition
.PHONY: stream_partition-cts stream_partition-route stream_partition-final

stream_partition-cts: stream_partition-place
	$(call stage,$(partition)/4_cts.stamp,\
	  $(call flow_files,stream_partition) flow/lib/cts.tcl flow/stream_partition/clock.tcl \
	    $(call sdc_files,stream_partition) $(partition)/3_place.odb,\
	  $(partition)/4_cts.odb,\
	  LEVEL=stream_partition OUT=$(partition) SDC=$(SDC) $(OPENROAD) flow/lib/cts.tcl 2>&1 \
	    | tee $(partition)/4_cts.log)

stream_partition-route: stream_partition-cts
	$(call stage,$(partition)/5_route.stamp,\
	  $(call flow_files,stream_partition) flow/lib/route.tcl \
	    $(call sdc_files,stream_partition) $(partition)/4_cts.odb,\
	  $(partition)/5_route.odb,\
	  LEVEL=stream_partition OUT=$(partition) SDC=$(SDC) $(OPENROAD) flow/lib/route.tcl 2>&1 \
	    | tee $(partition)/5_route.log)

# The GDS merge runs in KLayout's Python, called from final.tcl
stream_partition-final: stream_partition-route
	$(call stage,$(partition)/6_final.stamp,\
	  $(call flow_files,stream_partition) flow/lib/final.tcl \
	    $(call sdc_files,stream_partition) $(partition)/5_route.odb,\
	  $(partition)/6_final.odb $(partition)/6_final.def $(partition)/6_final.gds $(partition)/6_final.png,\
	  LEVEL=stream_partition OUT=$(partition) SDC=$(SDC) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/lib/final.tcl 2>&1 \
	    | tee $(partition)/6_final.log)

# ECO on the routed partition. ECO_SPEF names a folder of sign-off's
# parasitics (one SPEF a corner), which the repair then times on.
.PHONY: stream_partition-eco
ECO_SPEF ?=

stream_partition-eco: stream_partition-route
	$(call stage,$(partition)/5_1_eco.stamp,\
	  $(call flow_files,stream_partition) flow/lib/eco.tcl flow/stream_partition/eco.tcl \
	    $(call sdc_files,stream_partition) $(partition)/5_route.odb $(partition)/5_route.spef \
	    $(if $(ECO_SPEF),$(wildcard $(ECO_SPEF)/slow_*.spef $(ECO_SPEF)/fast_*.spef)),\
	  $(partition)/5_1_eco.odb,\
	  LEVEL=stream_partition OUT=$(partition) SDC=$(SDC) ECO_SPEF=$(ECO_SPEF) $(OPENROAD) flow/lib/eco.tcl 2>&1 \
	    | tee $(partition)/5_1_eco.log)

# Continuous integration
check:
	cd model && python3 -m unittest test_model
	python3 model/generate_cases.py --check
	signoff run signoff/stream_partition.toml --only lock,design,bench,mutants,coverage -j $(THREADS)
	signoff run signoff/concentrator.toml --only lock,design,bench,mutants,coverage -j $(THREADS)
	$(MAKE) stream_partition-place
	$(MAKE) stream_partition-check
	$(MAKE) stream_partition-early
	$(MAKE) concentrator-early
