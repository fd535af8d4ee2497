# Berneray-PRM build: synthesis, layout stages and checks

BUILD_DIR ?= build
include flow/config.mk
include tools/flow.mk

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export NUM_CORES
export DESIGN_TOP = $(DESIGN_NAME)
export THREADS = $(NUM_CORES)
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FUNC = $(SDC_FILE)
export SYNTH_DIR = $(BUILD_DIR)/synth
export SYNTH_NETLIST = $(SYNTH_DIR)/prm.v
export RESULTS_DIR = $(BUILD_DIR)/flow
export REPORTS_DIR = $(BUILD_DIR)/flow/reports
LOG_DIR = $(BUILD_DIR)/flow/logs
export ECO_DIR = $(BUILD_DIR)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_RESULTS = $(ECO_DIR)/flow
ECO_REPORTS = $(ECO_RESULTS)/reports

# The 1,250 MHz grade
# With GRADE=1250 the synthesis, layout and check targets below build the grade in a folder of
# its own, from release 1.1's patched sources and with the grade's constraints and settings.
# The grade's own targets near the end of this file call make so.
GRADE ?=
GRADE_DIR = $(BUILD_DIR)/grade_1250
GRADE_SRC = $(GRADE_DIR)/src
GRADE_PATCHES = $(wildcard grade_1250/*.patch)
RELEASE_RTL_FILES := $(RTL_FILES)
RELEASE_RESULTS_DIR = $(BUILD_DIR)/flow
CHECKS_DIR = $(BUILD_DIR)
SIGNOFF_CONFIG = signoff/prm.toml
LAYOUT_PICTURE = runs/layout.png
GRADE_CONFIG =
PIN_REFERENCE =
CHECK_CONFIG = flow/config.mk
UNIT_FLAGS =
CONSTRAINTS_FLAGS =
ifeq ($(GRADE),1250)
include flow/config_1250.mk
GRADE_CONFIG = flow/config_1250.mk
export SDC_FUNC = $(SDC_FILE)
export SYNTH_DIR = $(GRADE_DIR)/synth
export RESULTS_DIR = $(GRADE_DIR)/flow
export REPORTS_DIR = $(GRADE_DIR)/flow/reports
LOG_DIR = $(GRADE_DIR)/flow/logs
RTL_FILES := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_FILES))
LAYOUT_PICTURE = runs/layout_1250.png
# The grade's pins stand where the 1.1 GHz grade's stand, so its floorplan reads that layout.
export PIN_REFERENCE_DEF = $(RELEASE_RESULTS_DIR)/6_final.def
PIN_REFERENCE = $(PIN_REFERENCE_DEF)
CHECKS_DIR = $(GRADE_DIR)
SIGNOFF_CONFIG = signoff/prm_1250.toml
export DESIGN_JSON = grade_1250/design.json
CHECK_CONFIG = flow/config.mk flow/config_1250.mk
# The grade has release 1.1's function, so the unit benches expect its ID.
UNIT_FLAGS = UNIT_DIR=$(GRADE_DIR)/unit UNIT_PLUSARGS=+block_id=50524D02
UNIT_BENCHES = latency probe
CONSTRAINTS_FLAGS = CHECK_DERIVED_BOUNDS=1
# The clock tree stage sizes the grade's root to release 1.1's mean arrival at the same stage.
export CTS_ARRIVAL_REFERENCE = $(ECO_REPORTS)/clock_mean.txt
endif

# The low-power build of the 1.1 GHz grade
# With GRADE=lp the same targets build release 1.1's function with the build's own clock gating
# of lanes and merge (lp/rtl), in a folder of its own and with its own layout settings.
LP_DIR = $(BUILD_DIR)/lp
LP_SRC = $(LP_DIR)/src
LP_RTL = $(wildcard lp/rtl/*.v)
ifeq ($(GRADE),lp)
include flow/config_lp.mk
GRADE_CONFIG = flow/config_lp.mk
export SYNTH_DIR = $(LP_DIR)/synth
export RESULTS_DIR = $(LP_DIR)/flow
export REPORTS_DIR = $(LP_DIR)/flow/reports
LOG_DIR = $(LP_DIR)/flow/logs
RTL_FILES := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL_FILES))
LAYOUT_PICTURE = runs/layout_lp.png
export PIN_REFERENCE_DEF = $(RELEASE_RESULTS_DIR)/6_final.def
PIN_REFERENCE = $(PIN_REFERENCE_DEF)
CHECKS_DIR = $(LP_DIR)
SIGNOFF_CONFIG = signoff/prm_lp.toml
export DESIGN_JSON = lp/design.json
CHECK_CONFIG = flow/config.mk flow/config_lp.mk
UNIT_FLAGS = UNIT_DIR=$(LP_DIR)/unit UNIT_PLUSARGS=+block_id=50524D02
UNIT_BENCHES = latency probe
export CTS_ARRIVAL_REFERENCE = $(ECO_REPORTS)/clock_mean.txt
endif

# The portrait derivative of the low-power build
# With GRADE=portrait the same targets build the low-power build's sources in an outline of its
# own, taller than wide, with the settings of flow/config_portrait.mk over those of the build.
PORTRAIT_DIR = $(BUILD_DIR)/portrait
ifeq ($(GRADE),portrait)
include flow/config_lp.mk
include flow/config_portrait.mk
GRADE_CONFIG = flow/config_lp.mk flow/config_portrait.mk $(BUMP_MAP)
export SYNTH_DIR = $(PORTRAIT_DIR)/synth
export RESULTS_DIR = $(PORTRAIT_DIR)/flow
export REPORTS_DIR = $(PORTRAIT_DIR)/flow/reports
LOG_DIR = $(PORTRAIT_DIR)/flow/logs
RTL_FILES := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL_FILES))
LAYOUT_PICTURE = runs/layout_portrait.png
CHECKS_DIR = $(PORTRAIT_DIR)
SIGNOFF_CONFIG = signoff/prm_portrait.toml
export DESIGN_JSON = lp/design.json
CHECK_CONFIG = flow/config.mk flow/config_lp.mk flow/config_portrait.mk
UNIT_FLAGS = UNIT_DIR=$(PORTRAIT_DIR)/unit UNIT_PLUSARGS=+block_id=50524D02
UNIT_BENCHES = latency probe
endif

# Release 1.1
# With GRADE=eco1 the same targets build release 1.1's patched sources with release 1.0's
# settings, and so its outline and pin table, in the folder under build/eco that eco/design.json
# and the sign-off configuration name.
ifeq ($(GRADE),eco1)
include flow/config_eco1.mk
GRADE_CONFIG = flow/config_eco1.mk
CHECK_CONFIG = flow/config.mk flow/config_eco1.mk
export SYNTH_DIR = $(ECO_DIR)/synth
export RESULTS_DIR = $(ECO_RESULTS)
export REPORTS_DIR = $(ECO_REPORTS)
LOG_DIR = $(ECO_RESULTS)/logs
RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
LAYOUT_PICTURE = runs/layout_eco1.png
CHECKS_DIR = $(ECO_DIR)
SIGNOFF_CONFIG = signoff/prm_eco1.toml
export DESIGN_JSON = eco/design.json
UNIT_FLAGS = UNIT_DIR=$(ECO_DIR)/unit UNIT_PLUSARGS=+block_id=50524D02
UNIT_BENCHES = latency probe
endif

.PHONY: synth floorplan place cts route final signoff sim early check-floorplan check-netlist check-bad equiv clean
.DELETE_ON_ERROR:

# Settings that this make's files set
# Every variable that a file of this make defines, less make's own. They are what a make of
# another release must not inherit, and what a stage's content stamp reads as its settings.
MAKE_OWN_VARIABLES = .DEFAULT_GOAL CURDIR GNUMAKEFLAGS MAKEFILE_LIST MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES SHELL
FILE_VARIABLES = $(sort $(filter-out $(MAKE_OWN_VARIABLES) .%,\
	$(foreach name,$(.VARIABLES),$(if $(filter file override,$(origin $(name))),$(name)))))

# Content stamps
# A checkout is laid anew for each session, so the dates of its files tell nothing. A step
# whose inputs hold the same bytes, and whose settings the same values, as at its last run is
# only touched, not run again. A step's settings are the variables of STAGE_SETTINGS that its
# environment holds: those of this make's files for a layout stage, and those that its script
# reads for synthesis.
STAGE_SETTINGS = $(FILE_VARIABLES)
empty :=
space := $(empty) $(empty)
stage_settings = env | LC_ALL=C sort | grep -E '^($(subst $(space),|,$(strip $(STAGE_SETTINGS))))='
input_sum = { cat $^; $(stage_settings); } | md5sum | cut -d ' ' -f 1
define unless_unchanged
if [ -e $@ ] && [ "$$($(input_sum))" = "$$(cat $@.inputs 2>/dev/null)" ]; then touch $@; echo "$@: inputs unchanged"; \
else $(1) && $(input_sum) > $@.inputs; fi
endef

synth: $(SYNTH_NETLIST)

# The settings of synthesis are the variables that its script reads.
SYNTH_SETTINGS := $(sort $(shell grep -o 'env([A-Z_0-9]*)' tools/synth.tcl | sed 's/env(\(.*\))/\1/'))
$(SYNTH_NETLIST): STAGE_SETTINGS = $(SYNTH_SETTINGS)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/flow.mk design.json
	mkdir -p $(SYNTH_DIR)
	$(call unless_unchanged,$(call run_synthesis,$(SYNTH_DIR)/synth.log))

# Floorplan stages
floorplan: $(RESULTS_DIR)/2_5_spares.odb

LAYOUT_COMMON = flow/common.tcl flow/config.mk $(SDC_FILE) $(SHIFT_SDC_FILE) $(GRADE_CONFIG)

$(RESULTS_DIR)/2_1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_COMMON) $(PIN_TABLE) $(PIN_REFERENCE)
	mkdir -p $(LOG_DIR)
	$(call unless_unchanged,$(call run_layout,flow/floorplan.tcl,$(LOG_DIR)/2_1_floorplan.log))

# The pin table of the 1.1 GHz grade, written from a floorplan database that holds the pins as
# they were fixed (PIN_TABLE_SOURCE), with PIN_TABLE_ORIGIN naming it in the table's header
.PHONY: pin-table
pin-table:
	test -n "$(PIN_TABLE_SOURCE)" && test -n "$(PIN_TABLE_ORIGIN)"
	mkdir -p $(LOG_DIR)
	PIN_TABLE_SOURCE=$(PIN_TABLE_SOURCE) PIN_TABLE_ORIGIN="$(PIN_TABLE_ORIGIN)" \
		$(call run_layout,flow/pin_table.tcl,$(LOG_DIR)/pin_table.log)

$(RESULTS_DIR)/2_2_macros.odb: $(RESULTS_DIR)/2_1_floorplan.odb flow/macros.tcl $(LAYOUT_COMMON)
	$(call unless_unchanged,$(call run_layout,flow/macros.tcl,$(LOG_DIR)/2_2_macros.log))

$(RESULTS_DIR)/2_3_pdn.odb: $(RESULTS_DIR)/2_2_macros.odb flow/pdn.tcl $(LAYOUT_COMMON)
	$(call unless_unchanged,$(call run_layout,flow/pdn.tcl,$(LOG_DIR)/2_3_pdn.log))

$(RESULTS_DIR)/2_4_scan.odb: $(RESULTS_DIR)/2_3_pdn.odb flow/scan_swap.tcl $(LAYOUT_COMMON)
	$(call unless_unchanged,$(call run_layout,flow/scan_swap.tcl,$(LOG_DIR)/2_4_scan.log))

$(RESULTS_DIR)/2_5_spares.odb: $(RESULTS_DIR)/2_4_scan.odb flow/spares.tcl flow/spare_sites.tcl $(LAYOUT_COMMON)
	$(call unless_unchanged,$(call run_layout,flow/spares.tcl,$(LOG_DIR)/2_5_spares.log))

# Placement stages
place: $(RESULTS_DIR)/3_3_place.odb

# The spare groups follow the global placement where the settings ask for it.
SPARE_FOLLOW = $(if $(filter 1,$(SPARE_FOLLOW_PLACEMENT)),flow/spares_follow.tcl flow/spare_sites.tcl)

$(RESULTS_DIR)/3_1_global_place.odb: $(RESULTS_DIR)/2_5_spares.odb flow/global_place.tcl $(LAYOUT_COMMON) $(SPARE_FOLLOW)
	$(call unless_unchanged,$(call run_layout,flow/global_place.tcl,$(LOG_DIR)/3_1_global_place.log))

$(RESULTS_DIR)/3_2_scan_stitch.odb: $(RESULTS_DIR)/3_1_global_place.odb flow/scan_stitch.tcl $(LAYOUT_COMMON)
	$(call unless_unchanged,$(call run_layout,flow/scan_stitch.tcl,$(LOG_DIR)/3_2_scan_stitch.log))

$(RESULTS_DIR)/3_3_place.odb: $(RESULTS_DIR)/3_2_scan_stitch.odb flow/place.tcl $(LAYOUT_COMMON)
	$(call unless_unchanged,$(call run_layout,flow/place.tcl,$(LOG_DIR)/3_3_place.log))

# Clock tree stage
cts: $(RESULTS_DIR)/4_cts.odb

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/3_3_place.odb flow/cts.tcl flow/gate_leaves.tcl tools/cts_hooks.tcl $(LAYOUT_COMMON) \
		$(CTS_ARRIVAL_REFERENCE)
	$(call unless_unchanged,$(call run_layout,flow/cts.tcl,$(LOG_DIR)/4_cts.log))

# Routing stage
route: $(RESULTS_DIR)/5_route.odb

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/4_cts.odb flow/route.tcl tools/route_hooks.tcl $(LAYOUT_COMMON)
	$(call unless_unchanged,$(call run_layout,flow/route.tcl,$(LOG_DIR)/5_route.log))

# Power recovery stage, which the low-power build runs on its routed layout
FINAL_FROM ?= 5_route
export FINAL_FROM

$(RESULTS_DIR)/5_1_power.odb: $(RESULTS_DIR)/5_route.odb flow/power.tcl tools/route_hooks.tcl $(LAYOUT_COMMON)
	$(call unless_unchanged,$(call run_layout,flow/power.tcl,$(LOG_DIR)/5_1_power.log))

# Hold repair stage on extracted parasitics, which the 1,250 MHz grade runs on its routed layout
$(RESULTS_DIR)/5_1_hold.odb: $(RESULTS_DIR)/5_route.odb flow/hold.tcl tools/route_hooks.tcl $(LAYOUT_COMMON)
	$(call unless_unchanged,$(call run_layout,flow/hold.tcl,$(LOG_DIR)/5_1_hold.log))

# Final stage
final: $(RESULTS_DIR)/6_final.gds $(LAYOUT_PICTURE)

$(RESULTS_DIR)/6_final.odb: $(RESULTS_DIR)/$(FINAL_FROM).odb flow/final.tcl $(LAYOUT_COMMON)
	$(call unless_unchanged,$(call run_layout,flow/final.tcl,$(LOG_DIR)/6_final.log))

$(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.spef: $(RESULTS_DIR)/6_final.odb ;

$(REPORTS_DIR)/clock_mean.txt: $(RESULTS_DIR)/4_cts.odb ;

# GDS merge
# The stream takes the kit's cell layouts and the layer map of its KLayout technology, whose
# LEF paths must count from the DEF's folder. The SRAM macros have no layout in the kit and
# stay empty cells.
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
PLATFORM_GDS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# $(call gds_rules,RESULTS)
define gds_rules
$(1)/klayout.lyt: $$(PLATFORM_DIR)/KLayout/asap7.lyt
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
		--lef-files $$(PLATFORM_LEFS) --reference-dir $(1)

$(1)/6_final.gds: $(1)/6_final.def $(1)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$$(DESIGN_NAME) \
		-rd in_def=$(1)/6_final.def -rd in_files="$$(PLATFORM_GDS)" \
		-rd seal_file="" -rd layer_map="" -rd tech_file=$(1)/klayout.lyt \
		-rd out_file=$$@ -r $$(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(1)/logs/6_gds.log; exit 1; }
endef

$(eval $(call gds_rules,$(RESULTS_DIR)))

# Hand-off views
# Each corner's timing model comes from a layout session of its own, and the SS session also
# writes the abstract and the constraints of both modes. `make handoff` writes the views of
# the current release (1.1, the ECO layout) and `make handoff-1.0` those of release 1.0.
HANDOFF_SUFFIXES = .gds .v .lef _func.sdc _shift.sdc _SS.lib _FF.lib _SS.spef _FF.spef

# $(call handoff_rules,RESULTS,HANDOFF)
define handoff_rules
$(2)/$$(DESIGN_NAME)_%.lib $(2)/$$(DESIGN_NAME)_%.spef: $(1)/6_final.odb flow/handoff.tcl $$(MODEL_HOOKS) $$(LAYOUT_COMMON)
	mkdir -p $(2)
	RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports HANDOFF_CORNER=$$* HANDOFF_DIR=$(2) \
		$$(call run_layout,flow/handoff.tcl,$(1)/logs/7_handoff_$$*.log)

$(2)/$$(DESIGN_NAME).lef $(2)/$$(DESIGN_NAME)_func.sdc $(2)/$$(DESIGN_NAME)_shift.sdc: $(2)/$$(DESIGN_NAME)_SS.lib ;

$(2)/$$(DESIGN_NAME).gds: $(1)/6_final.gds
	mkdir -p $(2)
	cp $$< $$@

$(2)/$$(DESIGN_NAME).v: $(1)/6_final.v
	mkdir -p $(2)
	cp $$< $$@
endef

ifeq ($(GRADE),1250)
HANDOFF_DIR = $(BUILD_DIR)/handoff-1250
HANDOFF_SOURCE = $(RESULTS_DIR)
TOP_DIR = $(BUILD_DIR)/top-1250
else ifeq ($(GRADE),lp)
HANDOFF_DIR = $(BUILD_DIR)/handoff-lp
HANDOFF_SOURCE = $(RESULTS_DIR)
TOP_DIR = $(BUILD_DIR)/top-lp
else ifeq ($(GRADE),portrait)
HANDOFF_DIR = $(BUILD_DIR)/handoff-portrait
HANDOFF_SOURCE = $(RESULTS_DIR)
TOP_DIR = $(BUILD_DIR)/top-portrait
# The derivative's check also abuts two channels and times the ring across the seam.
TOP_CHECK_FLAGS = --abutted
else
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_SOURCE = $(ECO_RESULTS)
TOP_DIR = $(BUILD_DIR)/top
endif
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME),$(HANDOFF_SUFFIXES))
HANDOFF_1_0_DIR = $(BUILD_DIR)/handoff-1.0
HANDOFF_1_0_VIEWS = $(addprefix $(HANDOFF_1_0_DIR)/$(DESIGN_NAME),$(HANDOFF_SUFFIXES))

.PHONY: handoff handoff-1.0
handoff: $(HANDOFF_VIEWS)
handoff-1.0: $(HANDOFF_1_0_VIEWS)

$(eval $(call handoff_rules,$(HANDOFF_SOURCE),$(HANDOFF_DIR)))
$(eval $(call handoff_rules,$(RELEASE_RESULTS_DIR),$(HANDOFF_1_0_DIR)))

# Hand-off views read as the chip top reads them, outside CI. top-check-bad shows each part
# failing on an altered copy of a view.
TOP_CHECK = bash tools/run_top_check.sh

.PHONY: top-check top-check-bad top-check-1.0
top-check: $(HANDOFF_VIEWS) $(HANDOFF_SOURCE)/6_final.def
	RESULTS_DIR=$(HANDOFF_SOURCE) REPORTS_DIR=$(HANDOFF_SOURCE)/reports HANDOFF_DIR=$(HANDOFF_DIR) TOP_DIR=$(TOP_DIR) $(TOP_CHECK) $(TOP_CHECK_FLAGS)

top-check-bad: $(HANDOFF_VIEWS) $(HANDOFF_SOURCE)/6_final.def
	RESULTS_DIR=$(HANDOFF_SOURCE) REPORTS_DIR=$(HANDOFF_SOURCE)/reports HANDOFF_DIR=$(HANDOFF_DIR) TOP_DIR=$(TOP_DIR) $(TOP_CHECK) --bad $(TOP_CHECK_FLAGS)

top-check-1.0: $(HANDOFF_1_0_VIEWS) $(RELEASE_RESULTS_DIR)/6_final.def
	HANDOFF_DIR=$(HANDOFF_1_0_DIR) TOP_DIR=$(BUILD_DIR)/top-1.0 $(TOP_CHECK)

# Worst paths and path groups of the final layout, one corner a session
# The kit has one set of extraction rules, so the final stage's SPEF serves both corners.
PATHS_SPEF ?= $(RESULTS_DIR)/6_final.spef

.PHONY: paths
paths: $(REPORTS_DIR)/paths_SS.rpt $(REPORTS_DIR)/paths_FF.rpt

$(REPORTS_DIR)/paths_%.rpt: $(RESULTS_DIR)/6_final.odb $(PATHS_SPEF) flow/report_paths.tcl $(LAYOUT_COMMON)
	PATHS_CORNER=$* PATHS_SPEF=$(PATHS_SPEF) $(call run_layout,flow/report_paths.tcl,$(LOG_DIR)/8_paths_$*.log)

# Layout picture
$(LAYOUT_PICTURE): $(RESULTS_DIR)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ PICTURE_RESOLUTION=0.4 \
		openroad -no_splash -exit flow/picture.tcl > $(LOG_DIR)/6_picture.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/6_picture.log; exit 1; }

# Congestion map of the placed layout, by the placement's estimate
CONGESTION_PICTURE = $(patsubst runs/layout%,runs/congestion%,$(LAYOUT_PICTURE))

$(CONGESTION_PICTURE): $(RESULTS_DIR)/3_3_place.def flow/congestion.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ PICTURE_RESOLUTION=0.4 \
		openroad -no_splash -exit flow/congestion.tcl > $(LOG_DIR)/3_5_congestion.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/3_5_congestion.log; exit 1; }

.PHONY: congestion
congestion: $(CONGESTION_PICTURE)

# Placed netlist
PLACED_NETLIST = $(RESULTS_DIR)/3_3_place.v

$(RESULTS_DIR)/3_3_place.def: $(RESULTS_DIR)/3_3_place.odb ;

$(PLACED_NETLIST): $(RESULTS_DIR)/3_3_place.odb flow/write_netlist.tcl $(LAYOUT_COMMON)
	$(call unless_unchanged,$(call run_layout,flow/write_netlist.tcl,$(LOG_DIR)/3_4_netlist.log))

# Checks
# The checks read the placed layout, or with CHECK_ROUTED=1 the routed one. CHECK_DEF may name
# another DEF.
CHECK_ROUTED ?=
CHECK_DEF ?= $(RESULTS_DIR)/$(if $(filter 1,$(CHECK_ROUTED)),6_final,3_3_place).def

check-floorplan: $(CHECK_DEF) $(SYNTH_NETLIST)
	CHECK_CONFIG="$(CHECK_CONFIG)" CHECK_DEF=$(CHECK_DEF) CHECK_SYNTH_NETLIST=$(SYNTH_NETLIST) openroad -no_splash -exit tests/checks/floorplan_check.tcl

check-netlist: $(SYNTH_NETLIST) $(PLACED_NETLIST)
	CHECK_CONFIG="$(CHECK_CONFIG)" CHECK_NETLIST=$(SYNTH_NETLIST) openroad -no_splash -exit tests/checks/netlist_check.tcl
	CHECK_CONFIG="$(CHECK_CONFIG)" CHECK_NETLIST=$(PLACED_NETLIST) openroad -no_splash -exit tests/checks/netlist_check.tcl

# The synthesized netlist alone, which needs no layout
.PHONY: check-netlist-synth
check-netlist-synth: $(SYNTH_NETLIST)
	CHECK_CONFIG="$(CHECK_CONFIG)" CHECK_NETLIST=$(SYNTH_NETLIST) openroad -no_splash -exit tests/checks/netlist_check.tcl

# Reset and crossing bounds against the period of their clock (review finding G1). The
# grade's constraints must also derive every bound, so that their text holds no typed period.
# Any netlist with the block's ports serves, so the check takes the one there is and fails
# if there is none.
.PHONY: check-constraints check-constraints-bad
check-constraints: $(SDC_FILE)
	$(CONSTRAINTS_FLAGS) CHECK_NETLIST=$(SYNTH_NETLIST) CHECK_WORK_DIR=$(CHECKS_DIR)/checks/constraints \
		bash tests/checks/constraints_check.sh $(SDC_FILE)

# The grade's constraints with the core reset's bound typed as 909 ps, and as 800 ps
check-constraints-bad: $(SDC_FILE)
	CHECK_NETLIST=$(SYNTH_NETLIST) BAD_DIR=$(CHECKS_DIR)/checks/bad_constraints bash tests/checks/constraints_bad.sh

# The portrait derivative's floorplan check on bad copies of its placed layout
.PHONY: floorplan-bad
floorplan-bad: $(RESULTS_DIR)/3_3_place.def $(SYNTH_NETLIST)
	CHECK_CONFIG="$(CHECK_CONFIG)" CHECK_DEF=$(RESULTS_DIR)/3_3_place.def CHECK_SYNTH_NETLIST=$(SYNTH_NETLIST) \
		BAD_SET=portrait BAD_DIR=$(CHECKS_DIR)/checks/bad_floorplan bash tests/checks/run_bad.sh

check-bad: $(RESULTS_DIR)/3_3_place.def $(SYNTH_NETLIST) $(PLACED_NETLIST)
	CHECK_DEF=$(RESULTS_DIR)/3_3_place.def CHECK_SYNTH_NETLIST=$(SYNTH_NETLIST) CHECK_PLACED_NETLIST=$(PLACED_NETLIST) \
		BAD_DIR=$(CHECKS_DIR)/checks/bad bash tests/checks/run_bad.sh

# The placed netlist is proved, or with CHECK_ROUTED=1 the routed one. EQUIV_NETLIST may name
# another netlist.
EQUIV_NETLIST ?= $(if $(filter 1,$(CHECK_ROUTED)),$(RESULTS_DIR)/6_final.v,$(PLACED_NETLIST))

equiv: $(EQUIV_NETLIST)
	$(call run_equivalence,$(EQUIV_NETLIST),$(CHECKS_DIR)/equiv)

# Timing-only macro views
# Sign-off reads these copies of the SRAM views, whose power tables are removed, so that
# each macro counts at the specification's figure alone.
MACRO_LIBS = $(foreach macro,fakeregfile_128x64 fakeram7_64x256,$(BUILD_DIR)/macros/$(macro).lib)

$(BUILD_DIR)/macros/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/macro_liberty.tcl
	tclsh flow/macro_liberty.tcl $< $@

place final early signoff: $(MACRO_LIBS)

# Whole sign-off of release 1.0
# The command judges the final layout in both modes at every corner, and the project's own
# checks then run on the same build. Every part runs, and the target fails if any failed.
# SIGNOFF_FLAGS=--release applies the release bars, under which nothing may be open.
SIGNOFF_CHECKS = check-floorplan check-netlist equiv scan-sim xcheck scan-bad xcheck-bad
SIGNOFF_FLAGS ?=

.PHONY: signoff-1.0
signoff-1.0: $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.v runs/layout.png $(SYNTH_NETLIST)
	rm -f $(BUILD_DIR)/signoff.failed
	signoff run signoff/prm.toml -D build=$(BUILD_DIR) $(SIGNOFF_FLAGS) || touch $(BUILD_DIR)/signoff.failed
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check CHECK_DEF=$(RESULTS_DIR)/6_final.def || touch $(BUILD_DIR)/signoff.failed; \
	done
	test ! -e $(BUILD_DIR)/signoff.failed

sim:
	@test -f tools/run_bench.sh || { echo "tools/run_bench.sh is missing, so the bench cannot run"; exit 1; }
	bash tools/run_bench.sh

# Every run of the bench, in both simulators, at each core period from 0.70 to 1.00 ns on the
# 1,250 MHz grade's RTL, and at 0.909 ns on the RTL of releases 1.0 and 1.1 (runs/bench-1250.rst)
SWEEP_DIR = $(BUILD_DIR)/bench-sweep
SWEEP_PERIODS = $(shell seq -f %.2f 0.70 0.01 1.00)

.PHONY: bench-sweep
bench-sweep: $(ECO_SRC)/patched $(GRADE_SRC)/patched
	@test -f tools/run_bench.sh || { echo "tools/run_bench.sh is missing, so the bench cannot run"; exit 1; }
	rm -rf $(SWEEP_DIR)
	status=0; \
	BENCH_DIR=$(SWEEP_DIR)/release_1.0 BENCH_JOBS=$(NUM_CORES) bash tools/run_bench.sh || status=1; \
	DESIGN_JSON=eco/design.json BENCH_DIR=$(SWEEP_DIR)/release_1.1 BENCH_JOBS=$(NUM_CORES) \
		bash tools/run_bench.sh || status=1; \
	DESIGN_JSON=grade_1250/design.json BENCH_DIR=$(SWEEP_DIR)/grade_1250 BENCH_JOBS=$(NUM_CORES) \
		BENCH_PERIODS="$(SWEEP_PERIODS)" bash tools/run_bench.sh || status=1; \
	exit $$status

# Unit benches
# UNIT_BENCHES names some of them, such as latency and probe, which run on the grade's RTL.
UNIT_BENCHES ?=

.PHONY: unit
unit:
	@test -f tools/run_unit.sh || { echo "tools/run_unit.sh is missing, so the unit benches cannot run"; exit 1; }
	$(UNIT_FLAGS) bash tools/run_unit.sh $(UNIT_BENCHES)

# The ring and map bench on copies of the RTL that each undo one of its crossing rules, which
# must each fail in the check written for it
.PHONY: unit-bad
unit-bad:
	bash tests/unit/ring_map_bad.sh $(CHECKS_DIR)/checks/bad_ring_map

# Landing checks, the README's test command
.PHONY: ci
ci:
	bash tests/run_ci.sh

# Scan shift through every chain of the final netlist
.PHONY: scan-sim
scan-sim: $(RESULTS_DIR)/6_final.v
	SCAN_DIR=$(CHECKS_DIR)/scan bash tests/scan/run_scan.sh $(RESULTS_DIR)/6_final.v $(REPORTS_DIR)/scan_chains.txt

# Control outputs after the power-up reset, on the RTL and the final netlist
.PHONY: xcheck scan-bad xcheck-bad
xcheck: $(RESULTS_DIR)/6_final.v
	XCHECK_DIR=$(CHECKS_DIR)/xcheck bash tests/reset/run_xcheck.sh $(RESULTS_DIR)/6_final.v

# The scan and reset checks each shown failing on a bad input
scan-bad: $(RESULTS_DIR)/6_final.v
	SCAN_DIR=$(CHECKS_DIR)/scan bash tests/scan/bad.sh $(RESULTS_DIR)/6_final.v $(REPORTS_DIR)/scan_chains.txt

xcheck-bad:
	XCHECK_DIR=$(CHECKS_DIR)/xcheck bash tests/reset/bad.sh

# Standard-cell power in the stage turnaround against full load, on the final netlist
.PHONY: idle-power
idle-power: $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.spef
	CHECK_CONFIG="$(CHECK_CONFIG)" IDLE_DIR=$(CHECKS_DIR)/idle bash tests/checks/idle_power.sh $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.spef

SIGNOFF_CHECKS += idle-power

# All five releases
# The layouts come first, in waves of two eight-thread runs: release 1.0 beside release 1.1,
# then the portrait derivative beside the 1,250 MHz grade, and then the low-power build. The
# grade and the build take their pins from release 1.0's layout and their clock root's target
# from release 1.1's. The sign-offs then run at most
# SIGNOFF_PARALLEL side by side, on SIGNOFF_JOBS cores each, with their output in logs of their
# own, which are printed when all have ended. Five side by side took more than the machine's
# 47 GB, and the kernel stopped release 1.1's sign-off (the first try of signoff-12). Each runs
# whatever the layouts gave, and the target fails if any failed.
SIGNOFF_TARGETS = signoff-eco1 signoff-1.0 signoff-portrait signoff-lp signoff-1250
SIGNOFF_PARALLEL = 3
SIGNOFF_JOBS = 4
SIGNOFF_LOGS = $(BUILD_DIR)/signoff-logs

.PHONY: signoff release layouts
layouts: $(MACRO_LIBS)
	$(MAKE) --no-print-directory eco-src lp-src grade-src
	status=0; \
	$(MAKE) --no-print-directory final & first=$$!; \
	$(MAKE) --no-print-directory eco & eco=$$!; \
	wait $$first || status=1; \
	wait $$eco || status=1; \
	$(MAKE) --no-print-directory final-portrait & portrait=$$!; \
	$(MAKE) --no-print-directory final-1250 & grade=$$!; \
	wait $$portrait || status=1; \
	wait $$grade || status=1; \
	$(MAKE) --no-print-directory final-lp || status=1; \
	exit $$status

signoff:
	rm -rf $(BUILD_DIR)/signoff-all.failed $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory layouts || touch $(BUILD_DIR)/signoff-all.failed
	printf '%s\n' $(SIGNOFF_TARGETS) | xargs -P $(SIGNOFF_PARALLEL) -I TARGET sh -c \
		'$(MAKE) --no-print-directory TARGET SIGNOFF_FLAGS="$(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)" \
			> $(SIGNOFF_LOGS)/TARGET.log 2>&1 || touch $(BUILD_DIR)/signoff-all.failed'
	for target in $(SIGNOFF_TARGETS); do echo "== $$target"; cat $(SIGNOFF_LOGS)/$$target.log; done
	test ! -e $(BUILD_DIR)/signoff-all.failed

# Release: the five sign-offs under the release bars, then the hand-off views of releases 1.0
# to 1.4, read as a top reads them, the path reports, the derivative's seam in layout, and the
# manifest of all views against doc/manifest.rst. The views are written whatever the sign-offs
# gave, and the target fails if anything failed.
RELEASE_VIEWS = handoff top-check top-check-bad paths handoff-1.0 \
	handoff-1250 top-check-1250 top-check-bad-1250 paths-1250 lef-pins lef-pins-bad \
	handoff-lp top-check-lp top-check-bad-lp paths-lp lef-pins-lp \
	handoff-portrait top-check-portrait top-check-bad-portrait paths-portrait \
	lef-abutment-portrait lef-abutment-bad-portrait ir-offsets-portrait ir-offsets-bad-portrait \
	seam-check-portrait seam-check-bad-portrait \
	manifest manifest-bad

release:
	rm -f $(BUILD_DIR)/release.failed
	$(MAKE) signoff SIGNOFF_FLAGS=--release || touch $(BUILD_DIR)/release.failed
	for target in $(RELEASE_VIEWS); do \
		$(MAKE) --no-print-directory $$target || touch $(BUILD_DIR)/release.failed; \
	done
	test ! -e $(BUILD_DIR)/release.failed

# Manifest of the hand-off views
# The size and MD5 of every release's views and final DEF are listed in the build folder and
# compared with doc/manifest.rst. When the views are meant to change, manifest-update copies
# the build's list into doc/. manifest-bad shows the compare failing on an altered copy of a view.
MANIFEST_RELEASES = --release 1.0 $(HANDOFF_1_0_DIR) $(RELEASE_RESULTS_DIR)/6_final.def \
	--release 1.1 $(BUILD_DIR)/handoff $(ECO_RESULTS)/6_final.def \
	--release 1.2 $(BUILD_DIR)/handoff-1250 $(GRADE_DIR)/flow/6_final.def \
	--release 1.3 $(BUILD_DIR)/handoff-lp $(LP_DIR)/flow/6_final.def \
	--release 1.4 $(BUILD_DIR)/handoff-portrait $(PORTRAIT_DIR)/flow/6_final.def

.PHONY: manifest manifest-update manifest-bad
manifest:
	python3 tests/checks/manifest.py write --build $(BUILD_DIR) --design $(DESIGN_NAME) \
		--views "$(HANDOFF_SUFFIXES)" $(MANIFEST_RELEASES) --output $(BUILD_DIR)/manifest.rst
	python3 tests/checks/manifest.py compare doc/manifest.rst $(BUILD_DIR)/manifest.rst

manifest-update:
	cp $(BUILD_DIR)/manifest.rst doc/manifest.rst

manifest-bad:
	MANIFEST_BAD_DIR=$(BUILD_DIR)/checks/bad_manifest bash tests/checks/manifest_bad.sh \
		1.1 $(BUILD_DIR)/handoff $(ECO_RESULTS)/6_final.def "$(HANDOFF_SUFFIXES)"

early: $(RESULTS_DIR)/3_3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_3_place.def

clean:
	rm -rf $(SYNTH_DIR) $(RESULTS_DIR)

# Makes of the other releases
# Each release's make starts from the environment that this make was given, without the
# settings of this make's files, so that a release takes its own settings whatever target asks
# for it. Variables given on the command line, such as BUILD_DIR or NUM_CORES, still reach it,
# and GRADE is set anew.
RELEASE_MAKE = env $(addprefix -u ,$(FILE_VARIABLES)) $(MAKE) --no-print-directory

# Release 1.1: release 1.0's function with the ID revision and the stripe mark rule
# The RTL, model and bench of release 1.1 are release 1.0's with the patches of eco/ applied,
# in a copy under build/eco/src, which eco/design.json names. The layout is made from them by
# the same stages and settings as release 1.0's. The targets run make with GRADE=eco1.
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch
RELEASE_SOURCES = $(RELEASE_RTL_FILES) $(wildcard tb/*.sv tb/macros/*.v model/*.py) $(shell find tests/cases -type f)
ECO_MAKE = $(RELEASE_MAKE) GRADE=eco1

.PHONY: eco-src eco
eco-src: $(ECO_SRC)/patched
eco: final-eco1

$(ECO_SRC)/patched: $(ECO_PATCHES) $(RELEASE_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log
	touch $@

$(ECO_SRC)/rtl/%.v: $(ECO_SRC)/patched ;

# The stage and check targets of release 1.1, such as place-eco1 or equiv-eco1
%-eco1:
	$(ECO_MAKE) $*

# The other releases' targets read release 1.1's layout, which is made here if it is missing.
ifneq ($(GRADE),eco1)
$(addprefix $(ECO_RESULTS)/6_final,.odb .def .v .spef .gds) $(ECO_REPORTS)/clock_mean.txt:
	$(ECO_MAKE) final
endif

# Sign-off of release 1.1, then the project's own checks on its layout
.PHONY: signoff-eco1
signoff-eco1:
	$(ECO_MAKE) signoff-grade

# The 1,250 MHz grade: release 1.1's function at 0.800 ns in the same slot
# Its sources are release 1.1's patched RTL with the grade's own patches, if any, applied to
# a copy. The grade's targets run make with GRADE=1250, which moves synthesis and layout into
# the grade's folder and takes its constraints and settings.
GRADE_MAKE = $(RELEASE_MAKE) GRADE=1250

$(GRADE_SRC)/patched: $(ECO_SRC)/patched $(GRADE_PATCHES)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	touch $@

$(GRADE_SRC)/rtl/%.v: $(GRADE_SRC)/patched ;

.PHONY: grade-src
grade-src: $(GRADE_SRC)/patched

# The stage and check targets of the grade, such as place-1250 or check-floorplan-1250
%-1250:
	$(GRADE_MAKE) $*

# Mean clock arrival at the core registers against the 1.1 GHz grade's (review finding G2)
# The 1.1 GHz layout is release 1.1's, which the top builds first, as make signoff-1250 does.
ARRIVAL_INPUTS = ARRIVAL_REFERENCE_DEF=$(ECO_RESULTS)/6_final.def ARRIVAL_REFERENCE_SPEF=$(ECO_RESULTS)/6_final.spef \
	ARRIVAL_REFERENCE_SDC=constraints/prm_func.sdc ARRIVAL_GRADE_DEF=$(RESULTS_DIR)/6_final.def \
	ARRIVAL_GRADE_SPEF=$(RESULTS_DIR)/6_final.spef ARRIVAL_GRADE_SDC=$(SDC_FILE) ARRIVAL_THREADS=$(NUM_CORES) \
	ARRIVAL_MACRO_DIR=$(BUILD_DIR)/macros

.PHONY: clock-arrival clock-arrival-bad
clock-arrival: $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.spef $(MACRO_LIBS)
	$(ARRIVAL_INPUTS) ARRIVAL_DIR=$(CHECKS_DIR)/clock_arrival bash tests/checks/clock_arrival.sh

# The same with the root of the grade's tree swapped for a leaf buffer
clock-arrival-bad: $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.spef $(MACRO_LIBS)
	$(ARRIVAL_INPUTS) ARRIVAL_BAD_DIR=$(CHECKS_DIR)/checks/bad_clock_arrival bash tests/checks/clock_arrival_bad.sh

# Sign-off of the 1,250 MHz grade, then the project's own checks on its layout
# The [frozen] table starts from release 1.0's layout and the arrival check compares with
# release 1.1's, so both are built first.
GRADE_CHECKS = check-floorplan check-netlist equiv scan-sim xcheck idle-power unit \
	check-constraints check-constraints-bad clock-arrival clock-arrival-bad scan-bad
ifeq ($(GRADE),lp)
GRADE_CHECKS = check-floorplan check-netlist equiv scan-sim xcheck idle-power unit \
	check-constraints clock-arrival clock-arrival-bad scan-bad clock-slew
endif
ifeq ($(GRADE),eco1)
GRADE_CHECKS = check-floorplan check-netlist equiv scan-sim xcheck idle-power unit scan-bad
endif
ifeq ($(GRADE),portrait)
GRADE_CHECKS = check-floorplan floorplan-bad check-netlist equiv scan-sim xcheck idle-power unit \
	check-constraints scan-bad clock-slew
endif

.PHONY: signoff-grade signoff-1250
signoff-grade: $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.v $(LAYOUT_PICTURE) $(SYNTH_NETLIST) $(MACRO_LIBS)
	rm -f $(CHECKS_DIR)/signoff.failed
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) $(SIGNOFF_FLAGS) || touch $(CHECKS_DIR)/signoff.failed
	for check in $(GRADE_CHECKS); do \
		$(MAKE) --no-print-directory $$check CHECK_ROUTED=1 \
			|| touch $(CHECKS_DIR)/signoff.failed; \
	done
	test ! -e $(CHECKS_DIR)/signoff.failed

signoff-1250: $(RELEASE_RESULTS_DIR)/6_final.def $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.spef
	$(GRADE_MAKE) signoff-grade

# Pins of the grade's abstract against those of release 1.1's, and the same check on a copy
# whose clock pin moved
.PHONY: lef-pins lef-pins-bad
lef-pins: $(BUILD_DIR)/handoff/$(DESIGN_NAME).lef $(BUILD_DIR)/handoff-1250/$(DESIGN_NAME).lef
	python3 tests/checks/lef_pins.py $^

lef-pins-bad: $(BUILD_DIR)/handoff/$(DESIGN_NAME).lef $(BUILD_DIR)/handoff-1250/$(DESIGN_NAME).lef
	LEF_BAD_DIR=$(BUILD_DIR)/checks/bad_lef bash tests/checks/lef_pins_bad.sh $^

# Release 1.3: the low-power build of the 1.1 GHz grade
# Its sources are release 1.1's patched RTL with the lane and merge modules of lp/rtl in place of
# their own. The build's targets run make with GRADE=lp, which moves synthesis and layout into
# its folder and takes its settings.
LP_MAKE = $(RELEASE_MAKE) GRADE=lp

$(LP_SRC)/patched: $(ECO_SRC)/patched $(LP_RTL)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_SRC)/rtl $(LP_SRC)/
	cp $(LP_RTL) $(LP_SRC)/rtl/
	touch $@

$(LP_SRC)/rtl/%.v: $(LP_SRC)/patched ;

.PHONY: lp-src
lp-src: $(LP_SRC)/patched

# Formal proof of the build's RTL against release 1.1's
# The input stage, lanes, merge and stall controller of both are compared in every cycle after a
# core reset, at the outputs and at the pins of the units that the build leaves alone, which are
# boxes. Four solver jobs run at a time, each part of the proof for at most LP_PROOF_PART_S.
# lp-proof-bad runs it on the build with each fault of tests/faults/lp_*.patch and passes only
# if every one is shown not equivalent.
LP_PROOF_JOBS = 4
LP_PROOF_PART_S = 600
LP_PROOF_FLAGS = PROOF_JOBS=$(LP_PROOF_JOBS) PROOF_WALL_S=$(LP_PROOF_PART_S)

.PHONY: lp-proof lp-proof-bad
lp-proof: $(LP_SRC)/patched tests/formal/lp_proof.sh tests/formal/unit.py
	$(LP_PROOF_FLAGS) bash tests/formal/lp_proof.sh $(ECO_SRC)/rtl $(LP_SRC)/rtl $(LP_DIR)/proof

lp-proof-bad: $(LP_SRC)/patched tests/formal/lp_proof.sh tests/formal/lp_proof_bad.sh tests/formal/unit.py
	$(LP_PROOF_FLAGS) bash tests/formal/lp_proof_bad.sh $(ECO_SRC)/rtl $(LP_SRC)/rtl $(LP_DIR)/proof-bad

# The stage and check targets of the build, such as place-lp or check-floorplan-lp
%-lp:
	$(LP_MAKE) $*

.PHONY: signoff-lp
signoff-lp: $(RELEASE_RESULTS_DIR)/6_final.def $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.spef
	$(LP_MAKE) signoff-grade

# Register clock-pin slew at TT after the clock tree stage, by the placement estimate, and on
# the final layout with its extracted parasitics (review L4)
.PHONY: clock-slew
clock-slew: $(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef flow/clock_slew.tcl
	SLEW_STAGE=4_cts $(call run_layout,flow/clock_slew.tcl,$(LOG_DIR)/9_clock_slew_cts.log)
	SLEW_STAGE=6_final $(call run_layout,flow/clock_slew.tcl,$(LOG_DIR)/9_clock_slew_final.log)
	cat $(REPORTS_DIR)/clock_slew_4_cts.txt $(REPORTS_DIR)/clock_slew_6_final.txt

# Pins of the build's abstract against those of release 1.1's
.PHONY: lef-pins-lp
lef-pins-lp: $(BUILD_DIR)/handoff/$(DESIGN_NAME).lef $(BUILD_DIR)/handoff-lp/$(DESIGN_NAME).lef
	python3 tests/checks/lef_pins.py $^

# Abutment of the derivative's abstract: every pin on its east edge meets a partner on its west
# edge, and no other pin stands on either. lef-abutment-bad shows the check failing on bad copies.
.PHONY: lef-abutment lef-abutment-bad
lef-abutment: $(HANDOFF_DIR)/$(DESIGN_NAME).lef
	python3 tests/checks/lef_abutment.py $<

lef-abutment-bad: $(HANDOFF_DIR)/$(DESIGN_NAME).lef
	LEF_BAD_DIR=$(CHECKS_DIR)/checks/bad_abutment bash tests/checks/lef_abutment_bad.sh $<

# The seam of two abutted channels of the derivative, from its final GDS: the platform's DRC deck
# over a window across the seam against the same windows of one channel, and the metal that crosses
# the seam, net to net by the DEF's pins. seam-check-bad shows it failing on bad copies of the GDS.
.PHONY: seam-check seam-check-bad
seam-check: $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.def tests/checks/seam_check.py
	$(PYTHON_EXE) tests/checks/seam_check.py $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.def \
		$(CHECKS_DIR)/checks/seam

seam-check-bad: $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.def tests/checks/seam_check.py \
		tests/checks/seam_check_bad.py
	$(PYTHON_EXE) tests/checks/seam_check_bad.py $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.def \
		$(CHECKS_DIR)/checks/bad_seam

# Release 1.4: the portrait derivative of the low-power build
# It builds the low-power build's sources in an outline of its own, so it needs no other
# release's layout. The targets run make with GRADE=portrait.
PORTRAIT_MAKE = $(RELEASE_MAKE) GRADE=portrait

# The stage and check targets of the derivative, such as place-portrait or check-floorplan-portrait
%-portrait:
	$(PORTRAIT_MAKE) $*

.PHONY: signoff-portrait
signoff-portrait:
	$(PORTRAIT_MAKE) signoff-grade

# Static IR drop of the derivative with the chip's bump grid at other offsets against the channel:
# the four half-pitch offsets and those of the sixteen channels of a row. The estimate scales the
# flow's own power to the sign-off total and is no sign-off figure. ir-offsets-bad shows it
# refusing bad bump maps.
IR_POWER = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	$(BUILD_DIR)/signoff/prm_portrait/report.json

.PHONY: ir-offsets ir-offsets-bad
ir-offsets: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef tests/power/ir_offsets.tcl tests/power/ir_offsets.py
	IR_CHANNELS=16 IR_POWER_MW=$$($(IR_POWER)) $(call run_layout,tests/power/ir_offsets.tcl,$(LOG_DIR)/9_ir_offsets.log)
	cat $(REPORTS_DIR)/ir_offsets.txt

ir-offsets-bad: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef
	IR_POWER_MW=$$($(IR_POWER)) IR_BAD_DIR=$(CHECKS_DIR)/checks/bad_ir_offsets \
		bash tests/power/ir_offsets_bad.sh $(LAYOUT_COMMAND)
