# Hand-off views of the concentrator

BUILD ?= build
THREADS ?= 4
OPENROAD ?= openroad -exit -no_init -threads $(THREADS)

handoff_corners := slow typ fast
handoff_modes := func shift

# Each design has targets of its own, whatever DESIGN says: handoff and
# check-views take release 1.4's top concentrator, handoff-256 and
# check-views-256 the derivative's concentrator_256. Every file name carries
# the level's name, so the derivative's can never be taken for release
# 1.4's, while the cells inside keep the module names.
.PHONY: handoff handoff-256 check-views check-views-256
handoff check-views: handoff_level := concentrator
handoff-256 check-views-256: handoff_level := concentrator_256

# Level facts from the design files: role, partition level, module, SRAM
# and partition module. They are read only when a target runs.
handoff_facts = $(shell python3 scripts/level_facts.py $(handoff_level))
handoff_partition = $(word 2,$(handoff_facts))
handoff_module = $(word 3,$(handoff_facts))
handoff_dir = $(BUILD)/handoff$(subst concentrator,,$(handoff_level))

# Each view of a level as the flow leaves it, and its name in the hand-off
handoff_views_of = \
  $(BUILD)/$(1)/6_final.gds:$(1).gds \
  $(BUILD)/$(1)/$(1).lef:$(1).lef \
  $(foreach corner,$(handoff_corners),$(BUILD)/$(1)/$(1)_$(corner).lib:$(1)_$(corner).lib) \
  $(BUILD)/$(1)/6_final.v:$(1).v \
  $(foreach corner,$(handoff_corners),$(BUILD)/$(1)/6_final_$(corner).spef:$(1)_$(corner).spef)
handoff_copies = $(call handoff_views_of,$(handoff_level)) $(call handoff_views_of,$(handoff_partition))

# Every input, with the database and constraints that the SDC copies come from
handoff_inputs = $(foreach view,$(handoff_copies),$(firstword $(subst :, ,$(view)))) \
  $(BUILD)/$(handoff_level)/6_final.odb $(foreach mode,$(handoff_modes),constraints/$(handoff_module).$(mode).sdc)

# Collect the views. Nothing here runs a flow stage, so a missing view stops
# the target with its name. The views are gathered in a scratch folder and
# replace the old hand-off only when all are in place.
handoff handoff-256:
	@[ -n "$(handoff_module)" ] || { echo "handoff: no level facts for $(handoff_level)"; exit 1; }
	@echo "handoff: $(handoff_level) with $(handoff_partition) into $(handoff_dir)"
	@missing=0; \
	for file in $(handoff_inputs); do \
	  [ -f "$$file" ] || { echo "handoff: missing $$file"; missing=1; }; \
	done; \
	[ -n "$(PYTHON_EXE)" ] || { echo "handoff: PYTHON_EXE is not set"; missing=1; }; \
	[ $$missing -eq 0 ]
	rm -rf $(handoff_dir).part
	mkdir -p $(handoff_dir).part

# Check that the partitions' layouts are in the top's GDS
	$(PYTHON_EXE) scripts/check_views.py merge --gds $(BUILD)/$(handoff_level)/6_final.gds \
	  --partition $(BUILD)/$(handoff_partition)/6_final.gds

# Copy the views
	@for view in $(handoff_copies); do \
	  echo "handoff: $${view##*:} from $${view%%:*}"; \
	  cp "$${view%%:*}" "$(handoff_dir).part/$${view##*:}" || exit 1; \
	done

# Write each mode's constraints without the sign-off helper
	for mode in $(handoff_modes); do \
	  PART=sdc LEVEL=$(handoff_level) OUT=$(BUILD)/$(handoff_level) MODE=$$mode THREADS=$(THREADS) \
	    SDC_COPY=$(handoff_dir).part/$(handoff_level).$$mode.sdc $(OPENROAD) scripts/check_views.tcl || exit 1; \
	  [ -f $(handoff_dir).part/$(handoff_level).$$mode.sdc ] || { echo "handoff: no $$mode constraints written"; exit 1; }; \
	done

	rm -rf $(handoff_dir)
	mv $(handoff_dir).part $(handoff_dir)
	@echo "handoff: $(handoff_dir) holds $$(ls $(handoff_dir) | wc -l) files"

# Hold the top's LEF and Liberty views to its layout and timing, in
# build/check_views or build/check_views_concentrator_256
CHECK_VIEWS_OPTIONS ?=
check-views check-views-256:
	scripts/check_views.sh --level $(handoff_level) --build $(BUILD) $(CHECK_VIEWS_OPTIONS)
