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

.PHONY: checks check-slvt check-selftest early flow-gate flow-gate-bad check-margins check-margins-bad
.PHONY: $(foreach level,$(LEVELS),check-floorplan-$(level) early-$(level) flow-gate-$(level))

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
SLICE_FAULTS := utilization macros keep-outs orientation pin-sides pin-straps scan-swap scan-chains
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

# -----------------------------------------------------------------------------
# Flow gate on each routed level
# -----------------------------------------------------------------------------
# The gate fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro, a supply pin off its net, an unrouted or open
# net, a router violation and negative slack, unless signoff/pending lists
# the check as flow-gate-LEVEL-CHECK. Its session always runs to the end
# it can reach, and a step that did not run fails.
GATE_DIR := $(BUILD)/gate

gate_env = LEVEL=$(1) TECH_TCL=$(call tech_file,$(1)) SDC_FILES=constraints/$(1).func.sdc \
	DB=$(call layout_dir,$(1))/final.odb SPEF=$(call layout_dir,$(1))/final.spef \
	DRC_REPORT=$(call layout_dir,$(1))/route_drc.rpt $(LAYOUT_ENV_$(1))

define gate_rules
flow-gate-$(1): $(call layout_dir,$(1))/final.odb
	@mkdir -p $(GATE_DIR)
	@$(call gate_env,$(1)) $$(LAYOUT_RUN) checks/flow_gate.tcl > $(GATE_DIR)/$(1).log 2>&1 || true
	python3 checks/flow_gate.py --level $(1) --log $(GATE_DIR)/$(1).log --pending signoff/pending
endef

$(foreach level,$(LEVELS),$(eval $(call gate_rules,$(level))))

flow-gate: $(addprefix flow-gate-,$(LEVELS))

# Overlapping macros off the grid, no supply or wires, a router report with
# one violation, and constraints that name a missing port, leave an output
# free and miss setup and hold: every check must fail.
flow-gate-bad: $(TECH_DIR)/done
	@mkdir -p $(GATE_DIR)
	@LEVEL=gate_case TECH_TCL=$(call tech_file,ctr_slice) SDC_FILES=tests/cases/gate_bad.sdc \
		DEF=tests/cases/gate_bad.def DRC_REPORT=tests/cases/gate_bad_drc.rpt \
		$(LAYOUT_RUN) checks/flow_gate.tcl > $(GATE_DIR)/gate_case.log 2>&1 || true
	@! python3 checks/flow_gate.py --level gate_case --log $(GATE_DIR)/gate_case.log \
		--pending /dev/null > $(GATE_DIR)/gate_case.txt
	@cat $(GATE_DIR)/gate_case.txt
	@for check in sdc constrained macros supply nets drc setup hold; do \
		grep -q "^FAIL flow-gate-gate_case-$$check:" $(GATE_DIR)/gate_case.txt \
			|| { echo "missed: $$check"; exit 1; }; done
	@echo "flow-gate-bad: the bad case failed every check"

# -----------------------------------------------------------------------------
# Stage margins
# -----------------------------------------------------------------------------
# Each level's routed and extracted WNS must lie within the clock-tree stage
# margin of its WNS after the clock tree.
check-margins: $(foreach level,$(LEVELS),$(call layout_dir,$(level))/final.odb)
	@status=0; for level in $(LEVELS); do \
		python3 checks/stage_margins.py --level $$level --settings flow/settings/$$level.tcl \
			--cts-log $(BUILD)/$$level/layout/cts.log --route-log $(BUILD)/$$level/layout/eco.log \
			|| status=1; done; exit $$status

# A routed WNS 45 ps under the clock tree's must fail the 20 ps margin.
check-margins-bad:
	@! python3 checks/stage_margins.py --level margin_case --settings flow/settings/ctr_slice.tcl \
		--cts-log tests/cases/margins_cts.log --route-log tests/cases/margins_route.log
	@echo "check-margins-bad: the 45 ps loss failed the margin"
