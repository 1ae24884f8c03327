# memtable_engine: synthesis, layout and checks

include tools/tools.mk

DESIGN := memtable_engine
BUILD := build/flow
THREADS := 8
SIGNOFF := signoff/$(DESIGN).toml

# RTL as design.json lists it, else every file in rtl/
RTL := $(shell if [ -f design.json ]; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
    else ls rtl/*.sv; fi)
SYNTH_RTL := $(filter-out models/% %_model.sv,$(RTL))

STAGE = FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) FLOW_FATAL=$(FATAL_MESSAGES) FLOW_HOOKS=$(LAYOUT_HOOKS) \
    FLOW_VERSIONS="$(TOOL_VERSIONS)" flow/run_stage
SETTINGS := flow/settings.tcl constraints/func.sdc constraints/flow.sdc
LAYOUT_INPUTS := $(SETTINGS) flow/setup.tcl $(LAYOUT_HOOKS)

.PHONY: all tools synth floorplan power scan place netlist check-floorplan early equivalence image ci model

all: place

# Synthesis at SS
synth:
	@mkdir -p $(BUILD)/reports
	@$(STAGE) 1_synth "$(SYNTH_RTL) tools/synth.tcl $(SETTINGS)" "$(BUILD)/1_synth.v" \
	    $(SYNTHESIZE) $(BUILD) $(SYNTH_RTL)
	@sha256sum $(SYNTH_RTL) > $(BUILD)/reports/1_synth_rtl.sha256

# Floorplan and power grid
floorplan: synth
	@$(STAGE) 2_1_floorplan "$(BUILD)/1_synth.v flow/floorplan.tcl $(LAYOUT_INPUTS)" \
	    "$(BUILD)/2_1_floorplan.odb $(BUILD)/2_1_floorplan.def" $(LAYOUT) flow/floorplan.tcl

power: floorplan
	@$(STAGE) 2_2_power "$(BUILD)/2_1_floorplan.odb flow/power.tcl $(LAYOUT_INPUTS)" \
	    "$(BUILD)/2_2_power.odb $(BUILD)/2_2_power.def" $(LAYOUT) flow/power.tcl

# Scan swap, first placement and stitching
scan: power
	@$(STAGE) 2_3_scan_swap "$(BUILD)/2_2_power.odb flow/scan_swap.tcl $(LAYOUT_INPUTS)" \
	    "$(BUILD)/2_3_scan_swap.odb $(BUILD)/2_3_scan_swap.def" $(LAYOUT) flow/scan_swap.tcl
	@FLOW_FROM=2_3_scan_swap FLOW_TO=3_1_global FLOW_PASS=first \
	    $(STAGE) 3_1_global "$(BUILD)/2_3_scan_swap.odb flow/global_place.tcl $(LAYOUT_INPUTS)" \
	    "$(BUILD)/3_1_global.odb $(BUILD)/3_1_global.def" $(LAYOUT) flow/global_place.tcl
	@$(STAGE) 3_2_scan_stitch "$(BUILD)/3_1_global.odb flow/scan_stitch.tcl $(LAYOUT_INPUTS)" \
	    "$(BUILD)/3_2_scan_stitch.odb $(BUILD)/3_2_scan_stitch.def $(BUILD)/scan_chains.txt" \
	    $(LAYOUT) flow/scan_stitch.tcl

# Timing-driven placement, repair and legalization, and the placed report
place: scan
	@FLOW_FROM=3_2_scan_stitch FLOW_TO=3_3_global FLOW_PASS=second \
	    $(STAGE) 3_3_global "$(BUILD)/3_2_scan_stitch.odb flow/global_place.tcl $(LAYOUT_INPUTS)" \
	    "$(BUILD)/3_3_global.odb $(BUILD)/3_3_global.def" $(LAYOUT) flow/global_place.tcl
	@$(STAGE) 3_4_place "$(BUILD)/3_3_global.odb flow/detail_place.tcl $(LAYOUT_INPUTS)" \
	    "$(BUILD)/3_4_place.odb $(BUILD)/3_4_place.def" $(LAYOUT) flow/detail_place.tcl
	@$(STAGE) 3_5_report "$(BUILD)/3_4_place.odb flow/report_place.tcl $(LAYOUT_INPUTS)" \
	    "$(BUILD)/reports/3_place.summary" $(LAYOUT) flow/report_place.tcl
	@cat $(BUILD)/reports/3_place.summary

# Checks of the placed design
check-floorplan: place
	scripts/check_floorplan

early: place
	signoff run $(SIGNOFF) --early $(BUILD)/3_4_place.def --out $(BUILD)/signoff_early -j $(THREADS)

netlist: place
	@$(STAGE) 3_6_netlist "$(BUILD)/3_4_place.odb flow/netlist.tcl $(LAYOUT_INPUTS)" \
	    "$(BUILD)/3_4_place_equivalence.v" $(LAYOUT) flow/netlist.tcl

equivalence: netlist
	@$(STAGE) 3_7_equivalence "$(BUILD)/3_4_place_equivalence.v $(BUILD)/1_synth.v $(SYNTH_RTL) $(EQUIVALENCE)" \
	    "$(BUILD)/equivalence/report.json" $(EQUIVALENCE) $(BUILD) $(BUILD)/3_4_place_equivalence.v $(SYNTH_RTL)

# Picture of the placed layout
image: place
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/3_4_place.def IMAGE_FILE=$(BUILD)/$(DESIGN)_placed.png \
	    openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1
	@echo "wrote $(BUILD)/$(DESIGN)_placed.png"

# What CI runs
tools:
	@for tool in $(FLOW_TOOLS) openroad signoff; do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; \
	done

ci: tools
	signoff run $(SIGNOFF) --only lock,design,bench -j $(THREADS)
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan

# Protocol models, outside CI
model:
	model/run
