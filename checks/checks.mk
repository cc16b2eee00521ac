# =============================================================================
# checks.mk  --  the project's own layout checks and early sign-off
# =============================================================================

CHECKS_DIR := $(BUILD)/checks

CHECK_LEF_ctr_slice   :=
CHECK_LEF_kerrera_ctr := --lef $(SLICE_LEF)

check_floorplan_args = --level $(1) \
	--def $(call layout_dir,$(1))/placed.def --floorplan $(call layout_dir,$(1))/floorplan.def \
	--netlist $(call synth_netlist,$(1)) --settings flow/settings/$(1).tcl \
	--tech $(call tech_file,$(1)) --limits signoff/$(1).limits.toml $(CHECK_LEF_$(1))

.PHONY: checks check-slvt check-selftest early
.PHONY: $(foreach level,$(LEVELS),check-floorplan-$(level) early-$(level))

# -----------------------------------------------------------------------------
# Placed levels
# -----------------------------------------------------------------------------
define check_rules
check-floorplan-$(1): $(call layout_dir,$(1))/placed.def
	python3 checks/floorplan_targets.py $(call check_floorplan_args,$(1))

early-$(1): $(call layout_dir,$(1))/placed.def
	signoff run signoff/$(1).toml --early $(call layout_dir,$(1))/placed.def
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

check-slvt: $(foreach level,$(LEVELS),$(call layout_dir,$(level))/placed.def)
	python3 checks/slvt_share.py $^

checks: $(addprefix check-floorplan-,$(LEVELS)) check-slvt
early: $(addprefix early-,$(LEVELS))

# -----------------------------------------------------------------------------
# Self-test on bad inputs
# -----------------------------------------------------------------------------
# Each bad input must fail, and on each rule that it was written to break.
SLICE_FAULTS := utilization macros keep-outs orientation pin-sides scan-swap scan-chains
TOP_FAULTS   := outline channels south-strip

check-selftest: $(TECH_DIR)/done
	@mkdir -p $(CHECKS_DIR)
	@! python3 checks/slvt_share.py tests/cases/slvt_over_cap.def > $(CHECKS_DIR)/slvt_bad.txt
	@grep -q '^FAIL slvt-share' $(CHECKS_DIR)/slvt_bad.txt
	@! python3 checks/floorplan_targets.py --level ctr_slice \
		--def tests/cases/slice_bad.def --floorplan tests/cases/slice_bad.def \
		--netlist tests/cases/slice_bad.v --settings flow/settings/ctr_slice.tcl \
		--tech $(call tech_file,ctr_slice) --limits signoff/ctr_slice.limits.toml \
		> $(CHECKS_DIR)/slice_bad.txt
	@for rule in $(SLICE_FAULTS); do \
		grep -q "^FAIL $$rule " $(CHECKS_DIR)/slice_bad.txt || { echo "missed: $$rule"; exit 1; }; done
	@! python3 checks/floorplan_targets.py --level kerrera_ctr \
		--def tests/cases/top_bad.def --floorplan tests/cases/top_bad.def \
		--netlist tests/cases/top_bad.v --settings flow/settings/kerrera_ctr.tcl \
		--tech $(call tech_file,kerrera_ctr) --limits signoff/kerrera_ctr.limits.toml \
		--lef tests/cases/slice_stub.lef > $(CHECKS_DIR)/top_bad.txt
	@for rule in $(TOP_FAULTS); do \
		grep -q "^FAIL $$rule " $(CHECKS_DIR)/top_bad.txt || { echo "missed: $$rule"; exit 1; }; done
	@echo "check-selftest: every bad input failed on its rules"
