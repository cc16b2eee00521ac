# =============================================================================
# synth.mk  --  technology set-up and synthesis of both levels
# =============================================================================

TECH_DIR := $(BUILD)/tech
KIT_DIR  := $(FLOW_HOME)/platforms/asap7

# Paths that the layout stages take from here
tech_file     = $(TECH_DIR)/$(1).tcl
synth_dir     = $(BUILD)/$(1)/synth
synth_netlist = $(BUILD)/$(1)/synth/$(1).v

# The RTL of a level, in the order of its design file
design_files = $(wildcard $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

.PHONY: tech synth $(addprefix synth-,$(LEVELS))

# -----------------------------------------------------------------------------
# Technology set-up
# -----------------------------------------------------------------------------
TECH_INPUTS := flow/tech/make_tech.tcl $(wildcard signoff/*.limits.toml) $(KIT_DIR)/config.mk

$(TECH_DIR)/inputs.md5: FORCE
	$(call content_stamp,$@,$(TECH_INPUTS))

$(TECH_DIR)/done: $(TECH_DIR)/inputs.md5
	tclsh flow/tech/make_tech.tcl $(TECH_DIR)
	touch $@

tech: $(TECH_DIR)/done

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The top keeps each slice as an instance of the hardened block, timed by
# the slice's slow view once its layout has written one.
SLICE_SLOW_LIB ?= $(BUILD)/ctr_slice/views/ctr_slice_slow.lib

SYNTH_BLOCKS_ctr_slice   :=
SYNTH_BLOCKS_kerrera_ctr := ctr_slice
SYNTH_LIBS_ctr_slice     :=
SYNTH_LIBS_kerrera_ctr   := $(SLICE_SLOW_LIB)

define synth_rules
$(call synth_dir,$(1))/inputs.md5: $(TECH_DIR)/done $$(SYNTH_LIBS_$(1)) FORCE
	$$(call content_stamp,$$@,$$(call design_files,$(1)) constraints/$(1).func.sdc \
		constraints/$(1).ports.sdc tools/synth.tcl $(call tech_file,$(1)) $$(SYNTH_LIBS_$(1)))

$(call synth_netlist,$(1)): $(call synth_dir,$(1))/inputs.md5
	SYNTH_TOP=$(1) \
	SYNTH_RTL="$$(call design_files,$(1))" \
	SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_TECH=$(call tech_file,$(1)) \
	SYNTH_OUT=$(call synth_dir,$(1)) \
	SYNTH_BLOCKS="$$(SYNTH_BLOCKS_$(1))" \
	SYNTH_BLOCK_LIBS="$$(SYNTH_LIBS_$(1))" \
	THREADS=$(FLOW_THREADS) \
	$$(SYNTH_RUN) > $(call synth_dir,$(1))/synth.log 2>&1 \
		|| { tail -20 $(call synth_dir,$(1))/synth.log; exit 1; }

synth-$(1): $(call synth_netlist,$(1))
	@cat $(call synth_dir,$(1))/counts.txt
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

synth: $(addprefix synth-,$(LEVELS))
