# =============================================================================
# own.mk  --  scan, reset, flat timing and clock tree checks
# =============================================================================

OWN_DIR       ?= $(BUILD)/own
OWN_CORNERS   := slow typical fast
OWN_MODES     := func shift
CTS_DB_NAME   ?= cts.odb
SLICE_COPIES  := u_slice0 u_slice1 u_slice2 u_slice3

MACRO_MODELS  := $(wildcard rtl/models/*.v)
# The RTL instantiates kit cells in its wrappers: the clock gate (SEQ) and
# the reset bypass gate (SIMPLE).
KIT_SEQ_MODEL  = $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v) \
                 $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_*.v)
OWN_SIM        = SIM="$(SIM_RUN) --threads $(THREADS)"

# Newest database of a level: routed, then clock tree, then placed
last_db     = $(firstword $(wildcard $(addprefix $(call layout_dir,$(1))/,final.odb $(CTS_DB_NAME) placed.odb)))
tree_db     = $(firstword $(wildcard $(addprefix $(call layout_dir,$(1))/,final.odb $(CTS_DB_NAME))))
own_netlist = $(OWN_DIR)/$(1)/netlist.v
own_spef    = $(OWN_DIR)/$(1)/estimated.spef
scan_chains = $(call layout_dir,$(1))/scan_chains.txt

# Extracted parasitics of the routed level. The router's extraction writes
# one file that serves every corner.
routed_spef ?= $(call layout_dir,$(1))/final.spef

.PHONY: own-checks check-scan check-xreset check-flat check-clocks check-feed-drop
.PHONY: check-own-bad check-scan-bad check-xreset-bad check-flat-bad check-clocks-bad check-feed-drop-bad
.PHONY: $(foreach level,$(LEVELS),check-scan-$(level) check-clocks-$(level))

# -----------------------------------------------------------------------------
# Netlist and parasitics of the newest database
# -----------------------------------------------------------------------------
define own_level_rules
$(call own_netlist,$(1)): $(call last_db,$(1)) checks/scan_shift/write_netlist.tcl
	@test -n "$(call last_db,$(1))" || { echo "FAIL: $(1) has no placed database"; exit 1; }
	@mkdir -p $$(@D)
	DB=$(call last_db,$(1)) NETLIST_OUT=$$@ $$(LAYOUT_RUN) checks/scan_shift/write_netlist.tcl \
		> $$(@D)/netlist.log 2>&1 || { tail -20 $$(@D)/netlist.log; exit 1; }

$(call own_spef,$(1)): $(call last_db,$(1)) checks/flat_timing/estimate_spef.tcl
	@test -n "$(call last_db,$(1))" || { echo "FAIL: $(1) has no placed database"; exit 1; }
	@mkdir -p $$(@D)
	LEVEL=$(1) TECH_TCL=$(call tech_file,$(1)) DB=$(call last_db,$(1)) SDC_FILE=constraints/$(1).func.sdc \
		SPEF_OUT=$$@ $(LAYOUT_ENV_$(1)) $$(LAYOUT_RUN) checks/flat_timing/estimate_spef.tcl \
		> $$(@D)/estimate_spef.log 2>&1 || { tail -20 $$(@D)/estimate_spef.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call own_level_rules,$(level))))

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------
# The top's first 32 chains run through the slices, so the top is simulated
# with the slice's netlist in each copy.
check-scan-ctr_slice: $(call own_netlist,ctr_slice)
	$(OWN_SIM) python3 checks/scan_shift/scan_shift.py --top ctr_slice --netlist $< \
		--chains $(call scan_chains,ctr_slice) --models $(MACRO_MODELS) --out $(OWN_DIR)/ctr_slice/scan

check-scan-kerrera_ctr: $(call own_netlist,kerrera_ctr) $(call own_netlist,ctr_slice)
	$(OWN_SIM) python3 checks/scan_shift/scan_shift.py --top kerrera_ctr --netlist $< \
		--chains $(call scan_chains,kerrera_ctr) --block-netlist $(call own_netlist,ctr_slice) \
		--block-chains $(call scan_chains,ctr_slice) --block-instances $(words $(SLICE_COPIES)) \
		--models $(MACRO_MODELS) --out $(OWN_DIR)/kerrera_ctr/scan

check-scan: $(addprefix check-scan-,$(LEVELS))

# A broken link in the netlist, then a chain list one flop short
check-scan-bad:
	@mkdir -p $(OWN_DIR)/bad
	@! $(OWN_SIM) python3 checks/scan_shift/scan_shift.py --top scan_case \
		--netlist tests/cases/scan_broken_link.v --chains tests/cases/scan_broken_link.txt \
		--out $(OWN_DIR)/bad/scan_link > $(OWN_DIR)/bad/scan_link.txt
	@cat $(OWN_DIR)/bad/scan_link.txt
	@grep -q '^SCAN chain 1 .*FAIL' $(OWN_DIR)/bad/scan_link.txt
	@! grep -q '^SCAN chain 0 .*FAIL' $(OWN_DIR)/bad/scan_link.txt
	@! $(OWN_SIM) python3 checks/scan_shift/scan_shift.py --top scan_case \
		--netlist tests/cases/scan_broken_link.v --chains tests/cases/scan_short_list.txt \
		--out $(OWN_DIR)/bad/scan_list > $(OWN_DIR)/bad/scan_list.txt
	@cat $(OWN_DIR)/bad/scan_list.txt
	@grep -q '^SCAN chain 0 .*FAIL' $(OWN_DIR)/bad/scan_list.txt
	@echo "check-scan-bad: both bad inputs failed on the broken chain"

# -----------------------------------------------------------------------------
# Control outputs known after reset
# -----------------------------------------------------------------------------
XRESET_SOURCES = $(KIT_SEQ_MODEL) $(MACRO_MODELS) $(call design_files,kerrera_ctr)
XRESET_RUN     = $(SIM_RUN) --threads $(THREADS) -nospecify --top xreset_tb --seed 1

check-xreset:
	@mkdir -p $(OWN_DIR)/xreset
	@$(XRESET_RUN) $(XRESET_SOURCES) checks/xreset/xreset_tb.sv > $(OWN_DIR)/xreset/sim.log 2>&1; \
		status=$$?; grep '^XRESET' $(OWN_DIR)/xreset/sim.log; \
		test $$status -eq 0 && grep -q '^XRESET PASS' $(OWN_DIR)/xreset/sim.log

# The patch takes the reset off the wide flow tier's init flag in a copy of
# the RTL, which must leave ctl_init_done unknown.
XRESET_BAD := $(OWN_DIR)/bad/xreset

check-xreset-bad:
	@rm -rf $(XRESET_BAD) && mkdir -p $(XRESET_BAD)
	@cp --parents $(call design_files,kerrera_ctr) $(XRESET_BAD)
	@cd $(XRESET_BAD) && patch -s -p0 < $(CURDIR)/tests/cases/xreset_unreset_init.patch
	@! (cd $(XRESET_BAD) && $(XRESET_RUN) $(abspath $(KIT_SEQ_MODEL) $(MACRO_MODELS)) \
		$(call design_files,kerrera_ctr) $(CURDIR)/checks/xreset/xreset_tb.sv) > $(XRESET_BAD)/sim.log 2>&1
	@grep '^XRESET' $(XRESET_BAD)/sim.log
	@grep -q '^XRESET .*ctl_init_done' $(XRESET_BAD)/sim.log
	@echo "check-xreset-bad: the unreset init flag left ctl_init_done unknown"

# -----------------------------------------------------------------------------
# Flat timing across the hierarchy
# -----------------------------------------------------------------------------
# Extracted parasitics are read once both levels have them at every corner.
# Until then each level's placement estimate serves every corner.
ROUTED_SPEFS = $(foreach level,$(LEVELS),$(foreach corner,$(OWN_CORNERS),$(call routed_spef,$(level),$(corner))))
FLAT_ROUTED  = $(filter $(words $(ROUTED_SPEFS)),$(words $(wildcard $(ROUTED_SPEFS))))

flat_extracted = $(foreach corner,$(OWN_CORNERS),$(corner) . $(call routed_spef,kerrera_ctr,$(corner)) \
	$(foreach copy,$(SLICE_COPIES),$(corner) $(copy) $(call routed_spef,ctr_slice,$(corner))))
flat_estimated = * . $(call own_spef,kerrera_ctr) $(foreach copy,$(SLICE_COPIES),* $(copy) $(call own_spef,ctr_slice))

FLAT_PARASITICS = $(if $(FLAT_ROUTED),$(flat_extracted),$(flat_estimated))
FLAT_KIND       = $(if $(FLAT_ROUTED),extracted,estimated from placement)
FLAT_INPUTS     = $(if $(FLAT_ROUTED),$(ROUTED_SPEFS),$(call own_spef,kerrera_ctr) $(call own_spef,ctr_slice))
FLAT_PROPAGATED = $(if $(and $(call tree_db,ctr_slice),$(call tree_db,kerrera_ctr)),1,0)
FLAT_TECH       = $(call tech_file,kerrera_ctr) $(call tech_file,ctr_slice)

# $(call flat_run,top,netlists,parasitics,kind,propagated,sdc,mode,log)
flat_run = MODE=$(7) TOP=$(1) TECH_TCLS="$(FLAT_TECH)" NETLISTS="$(2)" PARASITICS="$(3)" \
	PARASITICS_KIND="$(4)" PROPAGATED=$(5) SDC_FILES="$(6)" \
	$(LAYOUT_RUN) checks/flat_timing/flat_timing.tcl > $(8) 2>&1

check-flat: $(call own_netlist,kerrera_ctr) $(call own_netlist,ctr_slice) $(FLAT_INPUTS)
	@mkdir -p $(OWN_DIR)/flat
	@status=0; for mode in $(OWN_MODES); do \
		$(call flat_run,kerrera_ctr,$(call own_netlist,ctr_slice) $(call own_netlist,kerrera_ctr),$(FLAT_PARASITICS),$(FLAT_KIND),$(FLAT_PROPAGATED),constraints/kerrera_ctr.$$mode.sdc,$$mode,$(OWN_DIR)/flat/$$mode.log); \
		grep -E '^(FLAT|PASS|FAIL)' $(OWN_DIR)/flat/$$mode.log || tail -20 $(OWN_DIR)/flat/$$mode.log; \
		grep -q '^PASS flat-timing' $(OWN_DIR)/flat/$$mode.log || status=1; \
	done; exit $$status

# A small two-level case: at the core period it passes, and with a clock
# far tighter than its paths it must fail.
FLAT_CASE = tests/cases/flat_block.v tests/cases/flat_top.v

check-flat-bad:
	@mkdir -p $(OWN_DIR)/bad
	@$(call flat_run,flat_top,$(FLAT_CASE),,none,0,tests/cases/flat_relaxed.sdc,func,$(OWN_DIR)/bad/flat_relaxed.log)
	@! $(call flat_run,flat_top,$(FLAT_CASE),,none,0,tests/cases/flat_tight.sdc,func,$(OWN_DIR)/bad/flat_tight.log)
	@grep -E '^(FLAT|FAIL)' $(OWN_DIR)/bad/flat_tight.log
	@grep -q '^FAIL flat-timing' $(OWN_DIR)/bad/flat_tight.log
	@echo "check-flat-bad: the case passed at the core period and failed at the tight clock"

# -----------------------------------------------------------------------------
# Clock tree insertion delay and skew
# -----------------------------------------------------------------------------
# $(call clock_run,level,corner,mode,log): one session a corner, so no view
# takes another corner's delays.
clock_run = LEVEL=$(1) CORNER=$(2) MODE=$(3) TECH_TCL=$(call tech_file,$(1)) DB=$(call tree_db,$(1)) \
	SDC_FILES=constraints/$(1).$(3).sdc SPEF=$(call routed_spef,$(1),$(2)) \
	$(if $(filter kerrera_ctr,$(1)),BLOCK_LIB=$(VIEWS_DIR)/ctr_slice_$(2).lib) \
	$(LAYOUT_RUN) checks/clock_tree.tcl > $(4) 2>&1

define clock_rules
check-clocks-$(1):
	@test -n "$(call tree_db,$(1))" || { echo "FAIL: $(1) has no clock-tree database yet"; exit 1; }
	@mkdir -p $(OWN_DIR)/$(1)/clocks
	@status=0; for corner in $(OWN_CORNERS); do for mode in $(OWN_MODES); do \
		log=$(OWN_DIR)/$(1)/clocks/$$$$mode.$$$$corner.log; \
		$$(call clock_run,$(1),$$$$corner,$$$$mode,$$$$log); \
		grep -E '^(CLOCKS|PASS|FAIL)' $$$$log || tail -20 $$$$log; \
		grep -q '^PASS clock-tree' $$$$log || status=1; \
	done; done; exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call clock_rules,$(level))))

check-clocks: $(addprefix check-clocks-,$(LEVELS))

# One port register sits four buffers behind the others, so it must fail.
check-clocks-bad:
	@mkdir -p $(OWN_DIR)/bad
	@! LEVEL=clock_case CORNER=slow MODE=func TECH_TCL=$(call tech_file,ctr_slice) \
		NETLIST=tests/cases/clock_skewed.v SDC_FILES=tests/cases/flat_relaxed.sdc \
		$(LAYOUT_RUN) checks/clock_tree.tcl > $(OWN_DIR)/bad/clocks.log 2>&1
	@grep -E '^(CLOCKS|FAIL)' $(OWN_DIR)/bad/clocks.log
	@grep -q '^FAIL clock-tree' $(OWN_DIR)/bad/clocks.log
	@echo "check-clocks-bad: the late port register failed the limit"

# -----------------------------------------------------------------------------
# Top grid drop feeding the slices
# -----------------------------------------------------------------------------
# On run r22's layout the sign-off command's drop check loaded each slice
# at its centre column; this one spreads the slice's current over its M6
# pin stripes and solves the top's M6 to M9 grid above it. The slice's power is its own sign-off
# run's, at the typical corner's 0.7 V, and the limit is the top's.
SLICE_REPORT ?= $(BUILD)/signoff/ctr_slice/report.json
FEED_LIMIT    = $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/kerrera_ctr.limits.toml)
FEED_POWER    = $(shell python3 -c "import json; print(json.load(open('$(SLICE_REPORT)'))['figures']['power_mw'])" 2>/dev/null)
FEED_RUN      = python3 checks/ir_top/slice_feed_drop.py --def $(call layout_dir,kerrera_ctr)/final.def \
	--lef $(SLICE_LEF) --set-rc $(KIT_DIR)/setRC.tcl --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	--volts 0.7 --limit-pct $(FEED_LIMIT)

check-feed-drop: $(call layout_dir,kerrera_ctr)/final.def $(SLICE_LEF)
	@test -n "$(FEED_POWER)" || { echo "FAIL slice-feed-drop: no slice power in $(SLICE_REPORT)"; exit 1; }
	@mkdir -p $(OWN_DIR)/feed
	@$(FEED_RUN) --power-mw $(FEED_POWER) --load spread > $(OWN_DIR)/feed/spread.log 2>&1; \
		status=$$?; cat $(OWN_DIR)/feed/spread.log; exit $$status

# Loaded at the centre column, as the sign-off command loaded it on run
# r22's layout, the same grid must fail. The slice's recorded power serves here, since CI runs no
# slice sign-off.
FEED_POWER_RECORDED = $(shell sed -n 's/^ctr_slice,power_mw,//p' runs/signoff.csv)

check-feed-drop-bad: $(call layout_dir,kerrera_ctr)/final.def $(SLICE_LEF)
	@test -n "$(FEED_POWER_RECORDED)" || { echo "FAIL slice-feed-drop: no slice power in runs/signoff.csv"; exit 1; }
	@mkdir -p $(OWN_DIR)/bad
	@! $(FEED_RUN) --power-mw $(FEED_POWER_RECORDED) --load centre > $(OWN_DIR)/bad/feed_centre.log 2>&1
	@cat $(OWN_DIR)/bad/feed_centre.log
	@grep -q '^FAIL slice-feed-drop' $(OWN_DIR)/bad/feed_centre.log
	@echo "check-feed-drop-bad: the centre-column load failed the limit"

# -----------------------------------------------------------------------------
# Sweep end and wide drain order
# -----------------------------------------------------------------------------
# The checker binds to internal signals, so it is built here with the bench
# and never among the bench files that sign-off, gate simulation and the
# mutant check read. The flow_epoch run leaves the flow sweeps last, with
# their flush spills still queued when the drain could start.
D3_CHECK := tb/internal/ctr_d3_check.sv
D3_SEED  := 11
D3_DIR    = $(OWN_DIR)/d3
D3_BAD    = $(OWN_DIR)/bad/d3
D3_SIM    = $(SIM_RUN) --threads $(THREADS) --timescale 1ns/1ps +incdir+$(CURDIR)/tb --top $(BENCH_TOP) \
	--seed $(D3_SEED) +seed=$(D3_SEED) $(BENCH_CLOCK)
D3_RUN    = $(D3_SIM) +test=flow_epoch

.PHONY: check-d3 check-d3-bad

check-d3:
	@mkdir -p $(D3_DIR)
	@$(D3_RUN) $(BENCH_RTL) $(KIT_MODELS) $(BENCH_FILES) $(D3_CHECK) > $(D3_DIR)/sim.log 2>&1; \
		status=$$?; grep '^D3\|^BENCH\|^run ' $(D3_DIR)/sim.log; \
		test $$status -eq 0 && grep -q '^BENCH PASS' $(D3_DIR)/sim.log && grep -q '^D3 PASS' $(D3_DIR)/sim.log

# The patch takes both guards out of a copy of the RTL: a bank's sweep ends
# with old spills still queued, and a drain read takes the slot ahead of a
# waiting spill. The ports still show nothing, but both checks must fail.
# The guarded RTL runs first, so that the failure is the patch's.
check-d3-bad: check-d3
	@rm -rf $(D3_BAD) && mkdir -p $(D3_BAD)
	@cp --parents $(BENCH_RTL) $(D3_BAD)
	@cd $(D3_BAD) && patch -s -p0 < $(CURDIR)/tests/cases/d3_unguarded.patch
	@(cd $(D3_BAD) && $(D3_RUN) $(BENCH_RTL) $(KIT_MODELS) $(addprefix $(CURDIR)/,$(BENCH_FILES) $(D3_CHECK))) \
		> $(D3_BAD)/sim.log 2>&1 || true
	@grep '^D3\|^BENCH\|^run ' $(D3_BAD)/sim.log
	@grep -q '^D3 FAIL' $(D3_BAD)/sim.log
	@grep -q '^D3 sweeps done with old spills held [1-9]' $(D3_BAD)/sim.log
	@grep -q 'drain reads against a waiting old spill [1-9]' $(D3_BAD)/sim.log
	@echo "check-d3-bad: without the guards both the sweep end and the drain order failed"

# With the bank's guard in place, an old flow spill can meet a draining wide
# bank only when a raw write has given a swept row the old tag again. The
# late_flush run plants such rows during the drain, and the second checker
# holds each wide bank's drain reads behind its waiting old spill. The first
# checker does not apply there, because the other banks go on draining.
D3_WIDE_CHECK := tb/internal/ctr_d3_drain_check.sv
D3_WIDE_DIR    = $(OWN_DIR)/d3_wide
D3_WIDE_BAD    = $(OWN_DIR)/bad/d3_wide
D3_WIDE_RUN    = $(D3_SIM) +test=late_flush

.PHONY: check-d3-wide check-d3-wide-bad

check-d3-wide:
	@mkdir -p $(D3_WIDE_DIR)
	@$(D3_WIDE_RUN) $(BENCH_RTL) $(KIT_MODELS) $(BENCH_FILES) $(D3_WIDE_CHECK) > $(D3_WIDE_DIR)/sim.log 2>&1; \
		status=$$?; grep '^D3\|^BENCH\|^run ' $(D3_WIDE_DIR)/sim.log; \
		test $$status -eq 0 && grep -q '^BENCH PASS' $(D3_WIDE_DIR)/sim.log && grep -q '^D3 PASS' $(D3_WIDE_DIR)/sim.log

# The patch takes only the wide tier's guard out of a copy of the RTL, so a
# drain read can take the slot of a waiting spill.
check-d3-wide-bad: check-d3-wide
	@rm -rf $(D3_WIDE_BAD) && mkdir -p $(D3_WIDE_BAD)
	@cp --parents $(BENCH_RTL) $(D3_WIDE_BAD)
	@cd $(D3_WIDE_BAD) && patch -s -p0 < $(CURDIR)/tests/cases/d3_wide_unguarded.patch
	@(cd $(D3_WIDE_BAD) && $(D3_WIDE_RUN) $(BENCH_RTL) $(KIT_MODELS) $(addprefix $(CURDIR)/,$(BENCH_FILES) $(D3_WIDE_CHECK))) \
		> $(D3_WIDE_BAD)/sim.log 2>&1 || true
	@grep '^D3\|^BENCH\|^run ' $(D3_WIDE_BAD)/sim.log
	@grep -q '^D3 FAIL' $(D3_WIDE_BAD)/sim.log
	@grep -q '^D3 drain reads ahead of a waiting old spill [1-9]' $(D3_WIDE_BAD)/sim.log
	@echo "check-d3-wide-bad: without the wide tier's guard a drain read went ahead of a waiting old spill"

# -----------------------------------------------------------------------------
# All
# -----------------------------------------------------------------------------
own-checks: check-scan check-xreset check-flat check-clocks check-feed-drop check-d3 check-d3-wide
check-own-bad: check-scan-bad check-xreset-bad check-flat-bad check-clocks-bad check-feed-drop-bad check-d3-bad \
	check-d3-wide-bad
