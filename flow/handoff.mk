# Hand-off views of the concentrator

BUILD ?= build
THREADS ?= 4
OPENROAD ?= openroad -exit -no_init -threads $(THREADS)

handoff_dir := $(BUILD)/handoff
handoff_top := $(BUILD)/concentrator
handoff_partition := $(BUILD)/stream_partition
handoff_corners := slow typ fast
handoff_modes := func shift

# Each view as the flow leaves it, and its name in the hand-off
handoff_copies := \
  $(handoff_top)/6_final.gds:concentrator.gds \
  $(handoff_top)/concentrator.lef:concentrator.lef \
  $(foreach corner,$(handoff_corners),$(handoff_top)/concentrator_$(corner).lib:concentrator_$(corner).lib) \
  $(handoff_top)/6_final.v:concentrator.v \
  $(foreach corner,$(handoff_corners),$(handoff_top)/6_final_$(corner).spef:concentrator_$(corner).spef) \
  $(handoff_partition)/6_final.gds:stream_partition.gds \
  $(handoff_partition)/stream_partition.lef:stream_partition.lef \
  $(foreach corner,$(handoff_corners),$(handoff_partition)/stream_partition_$(corner).lib:stream_partition_$(corner).lib) \
  $(handoff_partition)/6_final.v:stream_partition.v \
  $(foreach corner,$(handoff_corners),$(handoff_partition)/6_final_$(corner).spef:stream_partition_$(corner).spef)

# Every input, with the database and constraints that the SDC copies come from
handoff_inputs := $(foreach view,$(handoff_copies),$(firstword $(subst :, ,$(view)))) \
  $(handoff_top)/6_final.odb $(foreach mode,$(handoff_modes),constraints/concentrator.$(mode).sdc)

# Collect the views. Nothing here runs a flow stage, so a missing view stops
# the target with its name. The views are gathered in a scratch folder and
# replace the old hand-off only when all are in place.
.PHONY: handoff
handoff:
	@missing=0; \
	for file in $(handoff_inputs); do \
	  [ -f "$$file" ] || { echo "handoff: missing $$file"; missing=1; }; \
	done; \
	[ -n "$(PYTHON_EXE)" ] || { echo "handoff: PYTHON_EXE is not set"; missing=1; }; \
	[ $$missing -eq 0 ]
	rm -rf $(handoff_dir).part
	mkdir -p $(handoff_dir).part

# Check that the partitions' layouts are in the top's GDS
	$(PYTHON_EXE) scripts/check_views.py merge --gds $(handoff_top)/6_final.gds \
	  --partition $(handoff_partition)/6_final.gds

# Copy the views
	@for view in $(handoff_copies); do \
	  echo "handoff: $${view##*:} from $${view%%:*}"; \
	  cp "$${view%%:*}" "$(handoff_dir).part/$${view##*:}" || exit 1; \
	done

# Write each mode's constraints without the sign-off helper
	for mode in $(handoff_modes); do \
	  PART=sdc LEVEL=concentrator OUT=$(handoff_top) MODE=$$mode THREADS=$(THREADS) \
	    SDC_COPY=$(handoff_dir).part/concentrator.$$mode.sdc $(OPENROAD) scripts/check_views.tcl || exit 1; \
	  [ -f $(handoff_dir).part/concentrator.$$mode.sdc ] || { echo "handoff: no $$mode constraints written"; exit 1; }; \
	done

	rm -rf $(handoff_dir)
	mv $(handoff_dir).part $(handoff_dir)
	@echo "handoff: $(handoff_dir) holds $$(ls $(handoff_dir) | wc -l) files"

# Hold the LEF and Liberty views to the block's layout and timing
CHECK_VIEWS_OPTIONS ?=
.PHONY: check-views
check-views:
	scripts/check_views.sh --build $(BUILD) --out $(BUILD)/check_views $(CHECK_VIEWS_OPTIONS)
