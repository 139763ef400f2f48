# moura-llc build

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR := $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PARTITIONS := tag_subbank data_path
LEVELS := $(PARTITIONS) llc_top

# Keep synthesis and repair off DFFHQx4, which has no scan twin
# The platform sets DONT_USE_CELLS after the level's config, so the list is given on make's command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Run the flow, with the project's targets, for one level
# The lock keeps two builds of one level from writing the same results at once.
flow = mkdir -p $(BUILD_DIR)/$(1) && flock $(BUILD_DIR)/$(1)/.lock \
  $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile --file=$(PROJECT_ROOT)/flow/common/level.mk \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD_DIR)/$(1) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'

.PHONY: help model ci clean FORCE
help:
	@echo "Targets, for LEVEL in $(LEVELS):"
	@echo "  synth-LEVEL floorplan-LEVEL place-LEVEL   run the flow to that stage"
	@echo "  report-LEVEL                               cell counts and placed timing"
	@echo "  cts-LEVEL route-LEVEL final-LEVEL         clock tree, routing, fill and GDS"
	@echo "  abstract-LEVEL                             LEF and Liberty views from the routed database"
	@echo "  image-PARTITION                            a picture of the placement"
	@echo "  signoff                                    every level to GDS, the sign-off tool and the project's checks"
	@echo "  handoff                                    GDS, LEF, Liberty, netlist, SPEF and SDC of every level"
	@echo "  clean-LEVEL clean                          remove a level's build or every level's"
	@echo "  model                                      the Murphi models"
	@echo "  ci                                         the checks that run on every landing"

FORCE:

model:
	$(MAKE) -C $(PROJECT_ROOT)/model/murphi model

ci:
	bash $(PROJECT_ROOT)/scripts/ci.sh

# Rules of one level
# A stage runs again when the content of its inputs changes, as its fingerprint
# records them, or when the stage before it has run.
define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) report-$(1) clean-$(1)
synth-$(1): $(BUILD_DIR)/$(1)/synth.done
floorplan-$(1): $(BUILD_DIR)/$(1)/floorplan.done
place-$(1): $(BUILD_DIR)/$(1)/place.done
cts-$(1): $(BUILD_DIR)/$(1)/cts.done
route-$(1): $(BUILD_DIR)/$(1)/route.done
final-$(1): $(BUILD_DIR)/$(1)/final.done

# The lines that name the config files are left out of the comparison: the values and
# file digests above them are the stage's inputs, wherever a value is set.
$(BUILD_DIR)/$(1)/%.fingerprint: FORCE
	@$$(call flow,$(1)) fingerprint STAGE=$$* FINGERPRINT=$$@.new
	@grep -v '^# config ' $$@.new > $$@.new.inputs; grep -sv '^# config ' $$@ > $$@.inputs; \
	if cmp -s $$@.new.inputs $$@.inputs; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs of $$* changed"; fi; \
	rm -f $$@.new.inputs $$@.inputs

$(BUILD_DIR)/$(1)/synth.done: $(BUILD_DIR)/$(1)/synth.fingerprint
	@echo "$(1): synthesis"
	$$(call flow,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	$$(call flow,$(1)) cell_report REPORT_STAGE=1_synth
	touch $$@

$(BUILD_DIR)/$(1)/floorplan.done: $(BUILD_DIR)/$(1)/floorplan.fingerprint $(BUILD_DIR)/$(1)/synth.done
	@echo "$(1): floorplan"
	$$(call flow,$(1)) do-floorplan
	touch $$@

$(BUILD_DIR)/$(1)/place.done: $(BUILD_DIR)/$(1)/place.fingerprint $(BUILD_DIR)/$(1)/floorplan.done
	@echo "$(1): placement"
	$$(call flow,$(1)) do-place
	$$(call flow,$(1)) cell_report REPORT_STAGE=3_place
	$$(call flow,$(1)) timing_report
	touch $$@

$(BUILD_DIR)/$(1)/cts.done: $(BUILD_DIR)/$(1)/cts.fingerprint $(BUILD_DIR)/$(1)/place.done
	@echo "$(1): clock tree"
	$$(call flow,$(1)) do-cts
	$$(call flow,$(1)) cell_report REPORT_STAGE=4_cts
	touch $$@

$(BUILD_DIR)/$(1)/route.done: $(BUILD_DIR)/$(1)/route.fingerprint $(BUILD_DIR)/$(1)/cts.done
	@echo "$(1): routing"
	$$(call flow,$(1)) do-route
	touch $$@

$(BUILD_DIR)/$(1)/final.done: $(BUILD_DIR)/$(1)/final.fingerprint $(BUILD_DIR)/$(1)/route.done
	@echo "$(1): fill, parasitics and GDS"
	$$(call flow,$(1)) do-finish
	$$(call flow,$(1)) do-gds
	$$(call flow,$(1)) cell_report REPORT_STAGE=6_final
	@# Keep the routed database, which the ECO starts from however often it runs
	for suffix in odb sdc spef; do cp $$(call result,$(1))/6_final.$$$$suffix $$(call result,$(1))/6_0_routed.$$$$suffix; done
	touch $$@

# Repair the last timing misses on the routed database, then report and stream it again
.PHONY: eco-$(1)
eco-$(1): $(BUILD_DIR)/$(1)/eco.done

$(BUILD_DIR)/$(1)/eco.done: $(BUILD_DIR)/$(1)/eco.fingerprint $(BUILD_DIR)/$(1)/final.done
	@echo "$(1): timing ECO"
	@# Run it again, in a new session, while each attempt finds new pins without access points
	rm -f $$(call result,$(1))/6_eco_stuck_pins.txt
	for attempt in 1 2 3 4 5; do \
	  before=$$$$(cat $$(call result,$(1))/6_eco_stuck_pins.txt 2>/dev/null | wc -l); \
	  $$(call flow,$(1)) run 'RUN_SCRIPT=$$$$(ECO_SCRIPT)' RUN_LOG_NAME_STEM=6_eco && break; \
	  after=$$$$(cat $$(call result,$(1))/6_eco_stuck_pins.txt 2>/dev/null | wc -l); \
	  if [ $$$$after -le $$$$before ] || [ $$$$attempt -eq 5 ]; then exit 1; fi; \
	  echo "$(1): ECO attempt $$$$attempt found pins without access points, running it again"; \
	done
	$$(call flow,$(1)) do-6_report do-gds
	$$(call flow,$(1)) cell_report REPORT_STAGE=6_final
	touch $$@

report-$(1):
	$$(call flow,$(1)) cell_report REPORT_STAGE=1_synth
	$$(call flow,$(1)) cell_report REPORT_STAGE=3_place
	$$(call flow,$(1)) timing_report

clean-$(1):
	rm -rf $(BUILD_DIR)/$(1)
endef

# Rules of one partition
define partition_rules
.PHONY: image-$(1)
image-$(1): $(BUILD_DIR)/$(1)/place.done
	$$(call flow,$(1)) image
endef

# Views of one level: abstract LEF and Liberty of each corner, from the repaired database
define view_rules
.PHONY: abstract-$(1)
abstract-$(1): $(BUILD_DIR)/$(1)/abstract.done

$(BUILD_DIR)/$(1)/abstract.done: $(BUILD_DIR)/$(1)/abstract.fingerprint $(BUILD_DIR)/$(1)/eco.done
	@echo "$(1): abstract"
	$$(call flow,$(1)) abstract
	touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach partition,$(PARTITIONS),$(eval $(call partition_rules,$(partition))))
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# The top reads the partitions' abstracts
$(BUILD_DIR)/llc_top/synth.done: $(foreach partition,$(PARTITIONS),$(BUILD_DIR)/$(partition)/abstract.done)

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)) $(BUILD_DIR)/abstracts $(BUILD_DIR)/images

# Sign-off of every level, partitions first, then the project's own checks
SIGNOFF_CORES ?= 8
SIGNOFF_DIR := $(BUILD_DIR)/signoff
HANDOFF_DIR := $(BUILD_DIR)/handoff
FLAT_DIR := $(BUILD_DIR)/flat
result = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base

.PHONY: signoff signoff-levels checks handoff $(foreach level,$(LEVELS),signoff-$(level))
signoff: signoff-levels checks handoff

signoff-levels: $(foreach level,$(LEVELS),signoff-$(level))

$(foreach partition,$(PARTITIONS),signoff-$(partition)): signoff-%: eco-% abstract-%
	-signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/$* 2>&1 | tee $(BUILD_DIR)/$*/signoff.log

signoff-llc_top: eco-llc_top $(foreach partition,$(PARTITIONS),signoff-$(partition))
	-signoff run signoff/llc_top.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/llc_top 2>&1 | tee $(BUILD_DIR)/llc_top/signoff.log

# Run each of the project's own checks, record its result, and fail at the end if any failed
CHECKS_DIR := $(BUILD_DIR)/checks
check = { $(2); echo $$? > $(CHECKS_DIR)/$(1).status; } 2>&1 | tee $(CHECKS_DIR)/$(1).log
flow_check = $(call flow,$(2)) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/$(3).tcl RUN_LOG_NAME_STEM=$(3) \
  CHECK_ODB=$(call result,$(2))/$(4)

checks: signoff-levels
	rm -rf $(CHECKS_DIR) && mkdir -p $(CHECKS_DIR)
	$(foreach level,$(LEVELS),$(call check,slvt_$(level),$(call flow_check,slvt,$(level),check_slvt,6_final.odb));)
	$(foreach level,$(LEVELS),$(call check,floorplan_$(level),$(call flow_check,floorplan,$(level),check_floorplan,6_final.odb));)
	$(call check,channels,$(call flow_check,channels,llc_top,check_channels,6_final.odb))
	$(call check,pin_order,python3 scripts/check_pin_order.py $(call result,llc_top)/6_final.odb)
	$(call check,ir_shares,python3 scripts/check_ir_shares.py)
	$(foreach level,$(LEVELS),$(call check,scan_shift_$(level),bash scripts/check_scan_shift.sh $(level));)
	$(call check,fourstate,bash scripts/check_fourstate.sh)
	$(foreach corner,slow fast,$(call check,flat_$(corner),bash scripts/flat_timing.sh $(corner) $(FLAT_DIR)/$(corner));)
	@echo "checks:"; failed=0; for status in $(CHECKS_DIR)/*.status; do \
	  name=$$(basename $$status .status); result=$$(cat $$status); \
	  if [ "$$result" = 0 ]; then echo "  pass  $$name"; else echo "  FAIL  $$name (exit $$result)"; failed=1; fi; \
	done; exit $$failed

# Hand-off views of every level, with the pin-order list and the flat timing reports
handoff: $(foreach level,$(LEVELS),abstract-$(level))
	rm -rf $(HANDOFF_DIR)
	for level in $(LEVELS); do \
	  results=$(BUILD_DIR)/$$level/results/asap7/$$level/base; \
	  mkdir -p $(HANDOFF_DIR)/$$level && \
	  cp $$results/6_final.gds $$results/6_final.v $$results/6_final.spef $(HANDOFF_DIR)/$$level/ && \
	  cp $(BUILD_DIR)/abstracts/$$level/$$level.lef $(BUILD_DIR)/abstracts/$$level/$${level}_*.lib $(HANDOFF_DIR)/$$level/ && \
	  cp $(PROJECT_ROOT)/constraints/$$level.sdc $(PROJECT_ROOT)/constraints/$${level}_shift.sdc $(HANDOFF_DIR)/$$level/ || exit 1; \
	done
	cp $(PROJECT_ROOT)/floorplan/south_pins.csv $(HANDOFF_DIR)/
	if [ -d $(FLAT_DIR) ]; then cp -r $(FLAT_DIR) $(HANDOFF_DIR)/flat_timing; fi
	@echo "handoff: views of $(LEVELS) in $(HANDOFF_DIR)"
