# =============================================================================
# Makefile  --  build, test and sign-off entry points
# =============================================================================

BUILD   ?= build
THREADS ?= 4

# Synthesis and layout give different results at different thread counts,
# so the flow always runs at this one, whatever THREADS the checks get, and
# a build here repeats CI's.
FLOW_THREADS := 8
LEVELS  := ctr_slice kerrera_ctr

.PHONY: all help
all: place

help:
	@echo "targets: bench bench-burst model synth floorplan place early checks signoff ci"

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage depends on the stamp of its inputs, and the stamp is rewritten only
# when the inputs' content changes, so a fresh checkout with new dates does not
# redo a stage whose inputs are the same.
# $(call content_stamp,STAMP_FILE,INPUT_FILES)
define content_stamp
	@mkdir -p $(dir $(1))
	@cat $(2) /dev/null | md5sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

FORCE:
.PHONY: FORCE

-include tools/tools.mk
-include flow/synth.mk
-include flow/layout.mk
-include tb/bench.mk
-include formal/model.mk
-include checks/checks.mk
-include checks/own.mk
-include tools/equiv.mk

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Every partial run gets a folder of its own, because a run empties its folder.
SIGNOFF_OUT := $(BUILD)/signoff
CI_FUNCTION := lock,design,bench,mutants

.PHONY: signoff $(addprefix signoff-,$(LEVELS)) function $(addprefix function-,$(LEVELS))

# Phony targets take no pattern rule, so each level gets its own rules.
define signoff_rules
function-$(1):
	signoff run signoff/$(1).toml -j $$(THREADS) --only $$(CI_FUNCTION) --out $$(SIGNOFF_OUT)/$(1).function

signoff-$(1): gds-$(1)
	signoff run signoff/$(1).toml -j $$(THREADS) --out $$(SIGNOFF_OUT)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

function: $(addprefix function-,$(LEVELS))

# The slice is signed off first, since the top's run needs its verdict. The
# project's own checks follow, and every one of them runs even if one fails.
signoff:
	$(MAKE) -j1 route views gds
	$(MAKE) -j1 signoff-ctr_slice; \
	status=$$?; \
	$(MAKE) -j1 signoff-kerrera_ctr || status=1; \
	$(MAKE) -j1 -k own-checks check-rc check-margins || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# The function checks and the flow share no files, so they run side by side.
# The mutant check compiles the bench in parallel jobs of several GB each, so
# CI gives the sign-off command two cores.
CI_SIGNOFF_CORES ?= 2

.PHONY: ci ci-function ci-flow ci-checks

ci-function:
	$(MAKE) -j1 function THREADS=$(CI_SIGNOFF_CORES)

ci-flow:
	$(MAKE) -j1 route views pictures

ci-checks:
	$(MAKE) -j1 flow-gate early checks check-selftest flow-gate-bad equiv check-scan check-xreset check-own-bad

ci:
	$(MAKE) -j 2 ci-function ci-flow
	$(MAKE) ci-checks

# -----------------------------------------------------------------------------
# Pictures for the documents
# -----------------------------------------------------------------------------
# The routed levels, drawn small for the documents. They are committed.
DOC_PICTURE_WIDTH := 800

.PHONY: doc-images
doc-images: doc/images/kerrera_ctr.png doc/images/ctr_slice.png

doc/images/%.png: $(BUILD)/%/layout/final.def flow/picture.tcl
	@mkdir -p $(@D)
	TECH_TCL=$(call tech_file,$*) DEF=$< PICTURE=$@ PICTURE_WIDTH=$(DOC_PICTURE_WIDTH) $(LAYOUT_ENV_$*) \
		QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/doc_picture_$*.log 2>&1 \
		|| { tail -20 $(BUILD)/doc_picture_$*.log; exit 1; }
