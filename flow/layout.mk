# =============================================================================
# layout.mk  --  floorplan, placement and slice views
# =============================================================================

layout_dir  = $(BUILD)/$(1)/layout
VIEWS_DIR  := $(BUILD)/ctr_slice/views
CORNERS    := slow typical fast

SLICE_LEF   := $(VIEWS_DIR)/ctr_slice.lef
SLICE_LIBS  := $(foreach corner,$(CORNERS),$(VIEWS_DIR)/ctr_slice_$(corner).lib)

# Pictures come from the DEF, drawn by OpenROAD without a display. Cells
# under a pixel are not drawn, so the wider top gets a wider picture.
PICTURE_RUN ?= openroad -exit -no_init -threads $(THREADS)
PICTURE_WIDTH_ctr_slice   := 1000
PICTURE_WIDTH_kerrera_ctr := 4000

FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS     := flow/place.tcl flow/scan_stitch.tcl

# The top reads the placed slice as a hardened block.
LAYOUT_BLOCK_ctr_slice   :=
LAYOUT_BLOCK_kerrera_ctr := $(SLICE_LEF) $(VIEWS_DIR)/ctr_slice_slow.lib
LAYOUT_ENV_ctr_slice     :=
LAYOUT_ENV_kerrera_ctr   := BLOCK_LEF=$(SLICE_LEF) BLOCK_LIB=$(VIEWS_DIR)/ctr_slice_slow.lib

layout_env = LEVEL=$(1) OUT_DIR=$(call layout_dir,$(1)) TECH_TCL=$(call tech_file,$(1)) \
	NETLIST=$(call synth_netlist,$(1)) SDC_FILES=constraints/$(1).func.sdc $(LAYOUT_ENV_$(1))

.PHONY: floorplan place pictures views early-defs
.PHONY: $(foreach level,$(LEVELS),floorplan-$(level) place-$(level) picture-$(level))

# -----------------------------------------------------------------------------
# Stages of one level
# -----------------------------------------------------------------------------
define layout_rules
$(call layout_dir,$(1))/floorplan.md5: $(TECH_DIR)/done FORCE
	$$(call content_stamp,$$@,$(FLOORPLAN_SCRIPTS) flow/settings/$(1).tcl $(call tech_file,$(1)) \
		$(call synth_netlist,$(1)) $(wildcard constraints/$(1).*.sdc) $(LAYOUT_BLOCK_$(1)))

$(call layout_dir,$(1))/floorplan.odb: $(call layout_dir,$(1))/floorplan.md5 $(call synth_netlist,$(1)) $(LAYOUT_BLOCK_$(1))
	$(call layout_env,$(1)) $$(LAYOUT_RUN) flow/floorplan.tcl > $(call layout_dir,$(1))/floorplan.log 2>&1 \
		|| { tail -20 $(call layout_dir,$(1))/floorplan.log; exit 1; }
	@grep -E '^(FLOORPLAN|MACROS|SCAN)' $(call layout_dir,$(1))/floorplan.log

$(call layout_dir,$(1))/place.md5: $(call layout_dir,$(1))/floorplan.odb FORCE
	$$(call content_stamp,$$@,$(PLACE_SCRIPTS) flow/settings/$(1).tcl $(call tech_file,$(1)) \
		$(call layout_dir,$(1))/floorplan.def $(wildcard constraints/$(1).*.sdc) $(LAYOUT_BLOCK_$(1)))

$(call layout_dir,$(1))/placed.odb: $(call layout_dir,$(1))/place.md5
	$(call layout_env,$(1)) $$(LAYOUT_RUN) flow/place.tcl > $(call layout_dir,$(1))/place.log 2>&1 \
		|| { tail -20 $(call layout_dir,$(1))/place.log; exit 1; }
	@grep -E '^(SCAN|PLACED|FUNCTIONAL|worst|tns)' $(call layout_dir,$(1))/place.log

$(call layout_dir,$(1))/placed.def: $(call layout_dir,$(1))/placed.odb

$(call layout_dir,$(1))/$(1).png: $(call layout_dir,$(1))/placed.def flow/picture.tcl
	TECH_TCL=$(call tech_file,$(1)) DEF=$$< PICTURE=$$@ PICTURE_WIDTH=$(PICTURE_WIDTH_$(1)) $(LAYOUT_ENV_$(1)) \
		QT_QPA_PLATFORM=offscreen $$(PICTURE_RUN) flow/picture.tcl > $(call layout_dir,$(1))/picture.log 2>&1 \
		|| { tail -20 $(call layout_dir,$(1))/picture.log; exit 1; }

floorplan-$(1): $(call layout_dir,$(1))/floorplan.odb
place-$(1): $(call layout_dir,$(1))/placed.odb
picture-$(1): $(call layout_dir,$(1))/$(1).png
endef

$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
pictures: $(addprefix picture-,$(LEVELS))
early-defs: $(foreach level,$(LEVELS),$(call layout_dir,$(level))/placed.def)

# -----------------------------------------------------------------------------
# Slice views for the top
# -----------------------------------------------------------------------------
# One session a corner, each with that corner's libraries alone, so no view
# takes another corner's clock-to-output.
$(VIEWS_DIR)/ctr_slice_%.lib: $(call layout_dir,ctr_slice)/placed.odb flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	LEVEL=ctr_slice CORNER=$* OUT_DIR=$(VIEWS_DIR) TECH_TCL=$(call tech_file,ctr_slice) \
		DB=$(call layout_dir,ctr_slice)/placed.odb SDC_FILES=constraints/ctr_slice.func.sdc \
		$(LAYOUT_RUN) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }

$(SLICE_LEF): $(VIEWS_DIR)/ctr_slice_slow.lib

views: $(SLICE_LEF) $(SLICE_LIBS)
