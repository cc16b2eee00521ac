# =============================================================================
# tools.mk  --  tool names and command lines
# =============================================================================
# The flow's make files name no tool. They run the commands below, so a
# change of tool stays inside this folder.

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The script reads its inputs from SYNTH_* variables in the environment.
SYNTH_TOOL    := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------
# Usage: $(LAYOUT_RUN) script.tcl, with the script's inputs in the environment
LAYOUT_TOOL   := laypnr
# Procedures that hold the tool's own options, sourced by flow/open.tcl
LAYOUT_HOOKS  := tools/layout_hooks.tcl
LAYOUT_RUN     = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(FLOW_THREADS)

# Usage: $(LAYOUT_LOGGED) log_file script.tcl
LAYOUT_LOGGED  = $(LAYOUT_RUN) -log

# Usage: $(EXTRACT_RUN) flow/extract.tcl, with the script's inputs in the
# environment. The ECO's last passes and the final parasitics of a level that
# has them come from OpenROAD's extractor, not from laypnr's. On the routed
# top of run r29 (build d), laypnr's extract_parasitics gave the trunk of the
# slices' clock branch 53.7 fF where OpenROAD's gave 61.4 fF, and put the
# slices' clock pins 24 ps early at the slow corner (run r30). OpenROAD with
# the kit's cut resistances wrote the same SPEF as the sign-off command's
# extraction, byte for byte after the header. OpenROAD can't read laypnr's
# database, so the script reads the DEF.
EXTRACT_TOOL  := openroad
EXTRACT_RUN    = $(EXTRACT_TOOL) -exit -no_init -no_splash -threads 1

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
# Four-state event simulation: $(SIM_RUN) -f files.f --top tb --seed N
SIM_TOOL      := poppy
SIM_RUN        = $(SIM_TOOL) sim
SIM_VERILATE   = $(SIM_TOOL) verilate

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# Usage: $(EQUIV_RUN) job.yaml, run in the job's own folder
EQUIV_TOOL    := eqcheck
EQUIV_RUN      = $(EQUIV_TOOL) --config

# Reference netlist for the equivalence job: $(EQUIV_REF) --top T -o ref.v sources
EQUIV_REF      = $(SYNTH_TOOL) ref --threads $(THREADS)
