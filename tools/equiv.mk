# =============================================================================
# equiv.mk  --  eqcheck of each level's last netlist against its RTL
# =============================================================================
# The last netlist is the layout's newest database (placed, clock tree or
# routed, with scan) written out by checks/own.mk, else the synthesized
# one. Only exit 0 of eqcheck passes: 2 (no answer) can hide a real fault.

EQUIV_DIR          ?= $(BUILD)/equiv
EQUIV_BUDGET_S     ?= 3600
EQUIV_RESET_CYCLES := 4

EQUIV_CLOCKS_ctr_slice   := clk
EQUIV_CLOCKS_kerrera_ctr := clk ring_clk
EQUIV_RESETS_ctr_slice   := rst_n
EQUIV_RESETS_kerrera_ctr := rst_n ring_rst_n

equiv_netlist = $(if $(call last_db,$(1)),$(call own_netlist,$(1)),$(call synth_netlist,$(1)))
equiv_scan    = $(if $(call last_db,$(1)),1,0)

.PHONY: equiv $(addprefix equiv-,$(LEVELS))

define equiv_rules
equiv-$(1): $(call equiv_netlist,$(1)) tools/equiv_job.tcl
	@rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)
	@echo "EQUIV $(1): $(call equiv_netlist,$(1))"
	@EQUIV_TOP=$(1) \
	EQUIV_DIR=$$$$(realpath $(EQUIV_DIR)/$(1)) \
	EQUIV_SCAN=$(call equiv_scan,$(1)) \
	EQUIV_TECH=$(call tech_file,$(1)) \
	EQUIV_BLOCKS="$(SYNTH_BLOCKS_$(1))" \
	EQUIV_RTL="$$(call design_files,$(1))" \
	EQUIV_NETLIST=$(call equiv_netlist,$(1)) \
	EQUIV_HINTS=$(call synth_dir,$(1))/stages \
	EQUIV_REF="$$(EQUIV_REF)" \
	EQUIV_CLOCKS="$(EQUIV_CLOCKS_$(1))" \
	EQUIV_RESETS="$(EQUIV_RESETS_$(1))" \
	EQUIV_RESET_CYCLES=$(EQUIV_RESET_CYCLES) \
	EQUIV_THREADS=$(THREADS) \
	EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	tclsh tools/equiv_job.tcl
	@cd $$$$(realpath $(EQUIV_DIR)/$(1)) && $$(EQUIV_RUN) job.yaml > run.log 2>&1; \
		status=$$$$?; grep -E 'Verdict|diagnosis' run.log | head -12; \
		echo "EQUIV $(1): exit $$$$status"; exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

equiv: $(addprefix equiv-,$(LEVELS))
