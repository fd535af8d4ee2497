# Berneray-PRM build: synthesis, layout stages and checks

BUILD_DIR ?= build
include flow/config.mk
include tools/flow.mk

export FLOW_HOME ?= /opt/orfs/flow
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

.PHONY: synth floorplan place sim early clean
.DELETE_ON_ERROR:

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILE) tools/synth.tcl design.json
	mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR)/synth.log)

# Floorplan stages
floorplan: $(RESULTS_DIR)/2_4_scan.odb

LAYOUT_COMMON = flow/common.tcl flow/config.mk $(SDC_FILE)

$(RESULTS_DIR)/2_1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_COMMON)
	mkdir -p $(LOG_DIR)
	$(call run_layout,flow/floorplan.tcl,$(LOG_DIR)/2_1_floorplan.log)

$(RESULTS_DIR)/2_2_macros.odb: $(RESULTS_DIR)/2_1_floorplan.odb flow/macros.tcl $(LAYOUT_COMMON)
	$(call run_layout,flow/macros.tcl,$(LOG_DIR)/2_2_macros.log)

$(RESULTS_DIR)/2_3_pdn.odb: $(RESULTS_DIR)/2_2_macros.odb flow/pdn.tcl $(LAYOUT_COMMON)
	$(call run_layout,flow/pdn.tcl,$(LOG_DIR)/2_3_pdn.log)

$(RESULTS_DIR)/2_4_scan.odb: $(RESULTS_DIR)/2_3_pdn.odb flow/scan_swap.tcl $(LAYOUT_COMMON)
	$(call run_layout,flow/scan_swap.tcl,$(LOG_DIR)/2_4_scan.log)

# Placement stages
place: $(RESULTS_DIR)/3_3_place.odb

$(RESULTS_DIR)/3_1_global_place.odb: $(RESULTS_DIR)/2_4_scan.odb flow/global_place.tcl $(LAYOUT_COMMON)
	$(call run_layout,flow/global_place.tcl,$(LOG_DIR)/3_1_global_place.log)

$(RESULTS_DIR)/3_2_scan_stitch.odb: $(RESULTS_DIR)/3_1_global_place.odb flow/scan_stitch.tcl $(LAYOUT_COMMON)
	$(call run_layout,flow/scan_stitch.tcl,$(LOG_DIR)/3_2_scan_stitch.log)

$(RESULTS_DIR)/3_3_place.odb: $(RESULTS_DIR)/3_2_scan_stitch.odb flow/place.tcl $(LAYOUT_COMMON)
	$(call run_layout,flow/place.tcl,$(LOG_DIR)/3_3_place.log)

# Checks
sim:
	@test -f tools/run_bench.sh || { echo "tools/run_bench.sh is missing, so the bench cannot run"; exit 1; }
	bash tools/run_bench.sh

early: $(RESULTS_DIR)/3_3_place.odb
	signoff run signoff/prm.toml --early $(RESULTS_DIR)/3_3_place.def

clean:
	rm -rf $(SYNTH_DIR) $(RESULTS_DIR)
