# Tool commands behind the make targets

NUM_CORES ?= 8
SYNTH_EFFORT ?= medium
# The 1,250 MHz grade is synthesized at high effort, which reaches its clock by the estimate
# in less area than the medium build, whose cells and macros would fill 52.3% of the core.
ifeq ($(GRADE),1250)
SYNTH_EFFORT = high
endif
# The low-power build is synthesized for area at high effort, which gives 3.7% fewer cells
# than at medium effort. Its portrait derivative takes the same netlist.
ifneq ($(filter lp portrait,$(GRADE)),)
SYNTH_EFFORT = high
endif
export SYNTH_EFFORT
SYNTH_GOAL ?=
ifneq ($(filter lp portrait,$(GRADE)),)
SYNTH_GOAL = area
endif
export SYNTH_GOAL

# $(call run_synthesis,LOG)
run_synthesis = gatesyn tools/synth.tcl > $(1) 2>&1 || { tail -40 $(1); exit 1; }

# $(call run_layout,SCRIPT,LOG)
run_layout = laypnr -threads $(NUM_CORES) -no_splash -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# The layout tool's command line, for scripts that take it as their arguments
LAYOUT_COMMAND = laypnr -threads $(NUM_CORES) -no_splash -exit

# $(call run_equivalence,NETLIST,WORK_DIR)
run_equivalence = bash tools/equiv.sh $(1) $(2)

# The tree builder bounds skew with an option of its own.
# The low-power build also aims its leaves at a slower edge (CTS_LEAF_SLEW).
export CTS_SKEW_ARGS = -max_skew $(CTS_MAX_SKEW)$(if $(CTS_LEAF_SLEW), -max_slew $(CTS_LEAF_SLEW))

# Tree builder commands that flow/cts.tcl calls by a neutral name
export CTS_HOOKS = tools/cts_hooks.tcl

# Commands of the router that flow/route.tcl calls by a neutral name
export ROUTE_HOOKS = tools/route_hooks.tcl

# Post-processing of the timing models that flow/handoff.tcl writes
export MODEL_HOOKS = tools/model_hooks.tcl
