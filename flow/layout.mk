# =============================================================================
# layout.mk  --  layout stages of both levels and the slice views
# =============================================================================

layout_dir  = $(BUILD)/$(1)/layout
VIEWS_DIR  := $(BUILD)/ctr_slice/views
CORNERS    := slow typical fast

SLICE_LEF   := $(VIEWS_DIR)/ctr_slice.lef
SLICE_LIBS  := $(foreach corner,$(CORNERS),$(VIEWS_DIR)/ctr_slice_$(corner).lib)
SLICE_GDS   := $(call layout_dir,ctr_slice)/final.gds

# Pictures come from the DEF, drawn by OpenROAD without a display. Cells
# under a pixel are not drawn, so the wider top gets a wider picture.
PICTURE_RUN ?= openroad -exit -no_init -threads $(THREADS)
PICTURE_WIDTH_ctr_slice   := 1000
PICTURE_WIDTH_kerrera_ctr := 4000

# The GDS is merged by KLayout from the routed DEF and the kit's cells.
# The kit's memories have no drawn layout and stay empty cells.
GDS_RUN     ?= klayout -zz -r flow/gds.py
GDS_EMPTY   := fake.*

# The congestion map shows the overfull gcells that global routing leaves,
# which are judged before detailed routing.
CONGESTION_RUN ?= klayout -zz -r flow/congestion_map.py

FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
STAGE_SCRIPTS     := flow/open.tcl flow/report.tcl flow/test_nets.tcl flow/port_buffers.tcl $(LAYOUT_HOOKS)
PLACE_SCRIPTS     := flow/place.tcl flow/scan_stitch.tcl

# The top reads the routed slice as a hardened block.
LAYOUT_BLOCK_ctr_slice   :=
LAYOUT_BLOCK_kerrera_ctr := $(SLICE_LEF) $(VIEWS_DIR)/ctr_slice_slow.lib $(VIEWS_DIR)/ctr_slice_fast.lib \
	$(VIEWS_DIR)/ctr_slice_slow.latency $(VIEWS_DIR)/ctr_slice_fast.latency
LAYOUT_ENV_ctr_slice     :=
LAYOUT_ENV_kerrera_ctr   := BLOCK_LEF=$(SLICE_LEF) BLOCK_LIB=$(VIEWS_DIR)/ctr_slice_slow.lib \
	BLOCK_LIB_FAST=$(VIEWS_DIR)/ctr_slice_fast.lib BLOCK_PORT_LATENCY=$(VIEWS_DIR)/ctr_slice_slow.latency \
	BLOCK_PORT_LATENCY_FAST=$(VIEWS_DIR)/ctr_slice_fast.latency
GDS_BLOCK_ctr_slice      :=
GDS_BLOCK_kerrera_ctr    := -rd block_lef=$(SLICE_LEF) -rd block_gds=$(SLICE_GDS)
GDS_INPUTS_ctr_slice     :=
GDS_INPUTS_kerrera_ctr   := $(SLICE_LEF) $(SLICE_GDS)

# Wire values fitted to the routed levels replace the kit's in every stage.
# The fit is committed, so every build uses the same values. make rc-fit
# writes it afresh from the routed levels of the build.
RULE_LINE    := =============================================================================
RC_DIR       := $(BUILD)/rc
RC_FIT       := flow/rc/layer_rc.tcl
RC_FIT_USED  := $(wildcard $(RC_FIT))

# The layout stages read a level's functional constraints and, where the
# level has one, its layout file, which tightens paths that flat timing of
# both levels reads late. Synthesis and sign-off read the functional ones.
layout_sdc = constraints/$(1).func.sdc $(wildcard constraints/$(1).layout.sdc)

layout_env = LEVEL=$(1) OUT_DIR=$(call layout_dir,$(1)) TECH_TCL=$(call tech_file,$(1)) \
	NETLIST=$(call synth_netlist,$(1)) SDC_FILES="$(call layout_sdc,$(1))" RC_FIT=$(RC_FIT_USED) \
	EXTRACT_RUN="$(EXTRACT_RUN)" $(LAYOUT_ENV_$(1))

# Inputs of every stage after the floorplan, besides its own script and the
# stage before it
stage_inputs = $(STAGE_SCRIPTS) flow/settings/$(1).tcl $(call tech_file,$(1)) \
	$(wildcard constraints/$(1).*.sdc) $(LAYOUT_BLOCK_$(1)) $(RC_FIT_USED)

.PHONY: floorplan place cts groute route gds pictures views early-defs
.PHONY: $(foreach level,$(LEVELS),floorplan-$(level) place-$(level) cts-$(level) \
	groute-$(level) route-$(level) eco-$(level) gds-$(level) picture-$(level))

# -----------------------------------------------------------------------------
# Stages after the floorplan
# -----------------------------------------------------------------------------
# $(call stage_rules,LEVEL,STAGE,INPUT,OUTPUT,SCRIPTS,PATTERN): the stage
# script flow/STAGE.tcl reads INPUT.odb and writes OUTPUT.odb and .def. Its
# log lines that match PATTERN are shown.
define stage_rules
$(call layout_dir,$(1))/$(2).md5: $(call layout_dir,$(1))/$(3).odb FORCE
	$$(call content_stamp,$$@,$(5) $(call stage_inputs,$(1)) $(call layout_dir,$(1))/$(3).def)

$(call layout_dir,$(1))/$(4).odb: $(call layout_dir,$(1))/$(2).md5
	$(call layout_env,$(1)) $$(LAYOUT_RUN) flow/$(2).tcl > $(call layout_dir,$(1))/$(2).log 2>&1 \
		|| { tail -20 $(call layout_dir,$(1))/$(2).log; exit 1; }
	@grep -E '$(6)' $(call layout_dir,$(1))/$(2).log || true

$(call layout_dir,$(1))/$(4).def: $(call layout_dir,$(1))/$(4).odb

$(2)-$(1): $(call layout_dir,$(1))/$(4).odb
endef

# -----------------------------------------------------------------------------
# Stages of one level
# -----------------------------------------------------------------------------
define layout_rules
$(call layout_dir,$(1))/floorplan.md5: $(TECH_DIR)/done $(call synth_netlist,$(1)) $(LAYOUT_BLOCK_$(1)) FORCE
	$$(call content_stamp,$$@,$(FLOORPLAN_SCRIPTS) flow/settings/$(1).tcl $(call tech_file,$(1)) \
		$(call synth_netlist,$(1)) $(wildcard constraints/$(1).*.sdc) $(LAYOUT_BLOCK_$(1)))

$(call layout_dir,$(1))/floorplan.odb: $(call layout_dir,$(1))/floorplan.md5
	$(call layout_env,$(1)) $$(LAYOUT_RUN) flow/floorplan.tcl > $(call layout_dir,$(1))/floorplan.log 2>&1 \
		|| { tail -20 $(call layout_dir,$(1))/floorplan.log; exit 1; }
	@grep -E '^(FLOORPLAN|MACROS|SCAN)' $(call layout_dir,$(1))/floorplan.log

$(call layout_dir,$(1))/floorplan.def: $(call layout_dir,$(1))/floorplan.odb

$(call stage_rules,$(1),place,floorplan,placed,$(PLACE_SCRIPTS),^(SCAN chain|PORTS|PLACED|worst|tns))
$(call stage_rules,$(1),cts,placed,cts,flow/cts.tcl flow/slice_branch.tcl flow/slice_clocks.tcl,^(CTS [0-9]|CTS u_|worst|tns|.*network latency|.*skew$$$$))
$(call stage_rules,$(1),groute,cts,groute,flow/groute.tcl,^(GROUTE|worst|tns)|GRT-90(10|11)|GRT-0018)
$(call stage_rules,$(1),route,groute,routed,flow/route.tcl,^(ROUTE|worst|tns)|DRT-9910|Number of violations = [0-9]+\.$$$$)
$(call stage_rules,$(1),eco,routed,final,flow/eco.tcl flow/test_tree.tcl flow/clock_leaves.tcl flow/extract.tcl,^(ECO|PORTS|ROUTE|TESTTREE|CLOCKLEAF|worst|tns)|DRT-9910|Number of violations = [0-9]+\.$$$$)

$(call layout_dir,$(1))/gds.md5: $(call layout_dir,$(1))/final.def $(GDS_INPUTS_$(1)) FORCE
	$$(call content_stamp,$$@,$(call layout_dir,$(1))/final.def flow/gds.py $(GDS_INPUTS_$(1)))

$(call layout_dir,$(1))/final.gds: $(call layout_dir,$(1))/gds.md5
	$$(GDS_RUN) -rd def_file=$(call layout_dir,$(1))/final.def -rd gds_file=$$@ -rd tech_tcl=$(call tech_file,$(1)) \
		$(GDS_BLOCK_$(1)) -rd allow_empty='$(GDS_EMPTY)' > $(call layout_dir,$(1))/gds.log 2>&1 \
		|| { tail -20 $(call layout_dir,$(1))/gds.log; rm -f $$@; exit 1; }
	@grep '^GDS' $(call layout_dir,$(1))/gds.log

$(call layout_dir,$(1))/$(1).png: $(call layout_dir,$(1))/final.def flow/picture.tcl
	TECH_TCL=$(call tech_file,$(1)) DEF=$$< PICTURE=$$@ PICTURE_WIDTH=$(PICTURE_WIDTH_$(1)) $(LAYOUT_ENV_$(1)) \
		QT_QPA_PLATFORM=offscreen $$(PICTURE_RUN) flow/picture.tcl > $(call layout_dir,$(1))/picture.log 2>&1 \
		|| { tail -20 $(call layout_dir,$(1))/picture.log; exit 1; }

$(call layout_dir,$(1))/congestion.png: $(call layout_dir,$(1))/groute.def flow/congestion_map.py
	$$(CONGESTION_RUN) -rd report=$(call layout_dir,$(1))/congestion_final.rpt -rd def_file=$$< \
		-rd picture=$$@ -rd width=$(PICTURE_WIDTH_$(1)) > $(call layout_dir,$(1))/congestion.log 2>&1 \
		|| { tail -20 $(call layout_dir,$(1))/congestion.log; exit 1; }
	@grep '^CONGESTION' $(call layout_dir,$(1))/congestion.log

floorplan-$(1): $(call layout_dir,$(1))/floorplan.odb
gds-$(1): $(call layout_dir,$(1))/final.gds
picture-$(1): $(call layout_dir,$(1))/$(1).png $(call layout_dir,$(1))/congestion.png
endef

$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
cts: $(addprefix cts-,$(LEVELS))
groute: $(addprefix groute-,$(LEVELS))
route: $(addprefix route-,$(LEVELS)) $(addprefix eco-,$(LEVELS))
gds: $(addprefix gds-,$(LEVELS))
pictures: $(addprefix picture-,$(LEVELS))
early-defs: $(foreach level,$(LEVELS),$(call layout_dir,$(level))/placed.def)

# -----------------------------------------------------------------------------
# Views of both levels
# -----------------------------------------------------------------------------
# The top reads the slice's views, and the top's views are handed to chip
# integration. One session a corner, each with that corner's libraries
# alone, so no view takes another corner's clock-to-output. The views come
# from the routed and extracted level. The top's session of a corner reads
# the slice's Liberty of the same corner.
views_dir    = $(BUILD)/$(1)/views
views_block  = $(if $(filter kerrera_ctr,$(1)),$(SLICE_LEF) $(VIEWS_DIR)/ctr_slice_$(2).lib)
views_env    = $(if $(filter kerrera_ctr,$(1)),BLOCK_LIB=$(VIEWS_DIR)/ctr_slice_$(2).lib)
level_views  = $(call views_dir,$(1))/$(1).lef $(foreach corner,$(CORNERS),$(call views_dir,$(1))/$(1)_$(corner).lib \
	$(call views_dir,$(1))/$(1)_$(corner).latency)

# The stamps are kept, or make would take them for intermediate files.
define views_rules
.PRECIOUS: $(call views_dir,$(1))/views_%.md5
$(call views_dir,$(1))/views_%.md5: $(call layout_dir,$(1))/final.odb $(call views_block,$(1),%) FORCE
	$$(call content_stamp,$$@,$(call layout_dir,$(1))/final.def $(call layout_dir,$(1))/final.spef flow/views.tcl \
		$$(LAYOUT_HOOKS) $(call tech_file,$(1)) $(wildcard constraints/$(1).*.sdc) $(call views_block,$(1),$$*))

$(call views_dir,$(1))/$(1)_%.lib: $(call views_dir,$(1))/views_%.md5
	@mkdir -p $(call views_dir,$(1))
	LEVEL=$(1) CORNER=$$* OUT_DIR=$(call views_dir,$(1)) TECH_TCL=$(call tech_file,$(1)) \
		DB=$(call layout_dir,$(1))/final.odb SPEF=$(call layout_dir,$(1))/final.spef \
		SDC_FILES=constraints/$(1).func.sdc $(call views_env,$(1),$$*) \
		$$(LAYOUT_RUN) flow/views.tcl > $(call views_dir,$(1))/views_$$*.log 2>&1 \
		|| { tail -20 $(call views_dir,$(1))/views_$$*.log; exit 1; }

# The session of a corner writes its latency beside its Liberty, and the
# slow corner's session the LEF.
$(call views_dir,$(1))/$(1)_%.latency: $(call views_dir,$(1))/$(1)_%.lib ;
$(call views_dir,$(1))/$(1).lef: $(call views_dir,$(1))/$(1)_slow.lib

views-$(1): $(call level_views,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call views_rules,$(level))))

.PHONY: $(addprefix views-,$(LEVELS))
views: $(addprefix views-,$(LEVELS))

# -----------------------------------------------------------------------------
# Wire RC fit and correlation
# -----------------------------------------------------------------------------
# The fit takes per-layer values from the detailed wires and extraction of
# both routed levels, then one factor that carries them over to global-route
# lengths. The correlation holds each level's global-route capacitance,
# summed over nets above 20 um, to 5% of its extraction.
RC_LIMIT_PCT := 5
RC_LONG_UM   := 20

rc_def       = $(call layout_dir,$(1))/final.def
rc_spef      = $(call layout_dir,$(1))/final.spef
rc_estimate  = $(RC_DIR)/$(1)_groute

# $(call rc_estimate_run,LEVEL,FIT,OUTPUT): global-route parasitics with FIT's wire values
rc_estimate_run = $(call layout_env,$(1)) RC_FIT=$(2) SPEF_OUT=$(3).spef \
	$(LAYOUT_RUN) flow/rc_estimate.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

.PHONY: rc-fit check-rc check-rc-bad $(addprefix check-rc-,$(LEVELS))

rc-fit: $(foreach level,$(LEVELS),$(call rc_def,$(level)))
	@mkdir -p $(RC_DIR)
	python3 flow/rc_fit.py fit --def $(foreach level,$(LEVELS),$(call rc_def,$(level))) \
		--spef $(foreach level,$(LEVELS),$(call rc_spef,$(level))) --out $(RC_DIR)/fit.tcl
	$(foreach level,$(LEVELS),$(call rc_estimate_run,$(level),$(RC_DIR)/fit.tcl,$(RC_DIR)/$(level)_fit);)
	python3 flow/rc_fit.py scale --def $(foreach level,$(LEVELS),$(call rc_def,$(level))) \
		--estimate $(foreach level,$(LEVELS),$(RC_DIR)/$(level)_fit_slow.spef) \
		--spef $(foreach level,$(LEVELS),$(call rc_spef,$(level))) \
		--min-length $(RC_LONG_UM) --fit $(RC_DIR)/fit.tcl
	{ printf '# %s\n' '$(RULE_LINE)' 'layer_rc.tcl  --  wire RC fitted to extraction, generated by make rc-fit' '$(RULE_LINE)'; \
	  cat $(RC_DIR)/fit.tcl; } > $(RC_FIT)
	rm -f $(RC_DIR)/fit.tcl

define rc_rules
check-rc-$(1): $(call layout_dir,$(1))/final.odb
	@mkdir -p $(RC_DIR)
	@$(call rc_estimate_run,$(1),$(RC_FIT_USED),$(call rc_estimate,$(1)))
	python3 flow/rc_fit.py compare --level $(1) --def $(call rc_def,$(1)) \
		--estimate $(call rc_estimate,$(1))_slow.spef --extraction $(call rc_spef,$(1)) \
		--min-length $(RC_LONG_UM) --limit $(RC_LIMIT_PCT)
endef

$(foreach level,$(LEVELS),$(eval $(call rc_rules,$(level))))

check-rc: $(addprefix check-rc-,$(LEVELS))

# One long net whose estimate is 12% over its extraction must fail.
check-rc-bad:
	@! python3 flow/rc_fit.py compare --level rc_case --def tests/cases/rc_bad.def \
		--estimate tests/cases/rc_bad_estimate.spef --extraction tests/cases/rc_bad_extraction.spef \
		--min-length $(RC_LONG_UM) --limit $(RC_LIMIT_PCT)
	@echo "check-rc-bad: the 12% case failed the correlation"
