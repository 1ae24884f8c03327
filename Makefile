# memtable_engine: synthesis, layout and checks

include tools/tools.mk

DESIGN := memtable_engine
LEVEL := memtable_engine_8533
BUILD := build/flow
THREADS := 8
SIGNOFF := signoff/$(LEVEL).toml

# RTL as design.json lists it, else every file in rtl/
RTL := $(shell if [ -f design.json ]; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
    else ls rtl/*.sv; fi)
SYNTH_RTL := $(filter-out models/% %_model.sv,$(RTL))

STAGE = FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) FLOW_FATAL=$(FATAL_MESSAGES) FLOW_HOOKS=$(LAYOUT_HOOKS) \
    FLOW_VERSIONS="$(TOOL_VERSIONS)" flow/run_stage
SETTINGS := flow/settings.tcl constraints/func.sdc constraints/flow.sdc
LAYOUT_INPUTS := $(SETTINGS) flow/setup.tcl $(LAYOUT_HOOKS)

.PHONY: all tools synth floorplan power scan place cts route final gds views clock-report check-area signoff \
    power-sources netlist check-floorplan early equivalence image image-routed ci model xcheck scan-shift parasitics \
    clock-estimate reset-checks check-pins path-classes signoff-1.0 signoff-1.1 signoff-1.2 \
    layout-1.0 layout-1.1 layout-1.2

all: place

# Synthesis at SS
synth:
	@mkdir -p $(BUILD)/reports
	@$(STAGE) 1_synth "$(SYNTH_RTL) tools/synth.tcl $(SETTINGS)" "$(BUILD)/1_synth.v" \
	    $(SYNTHESIZE) $(BUILD) $(SYNTH_RTL)
	@sha256sum $(SYNTH_RTL) > $(BUILD)/reports/1_synth_rtl.sha256

# Floorplan and power grid
floorplan: synth
	@$(STAGE) 2_1_floorplan "$(BUILD)/1_synth.v flow/floorplan.tcl signoff/pins_release_1_2.txt $(LAYOUT_INPUTS)" \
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
	@$(STAGE) 3_4_place "$(BUILD)/3_3_global.odb flow/detail_place.tcl flow/spares.tcl $(LAYOUT_INPUTS)" \
	    "$(BUILD)/3_4_place.odb $(BUILD)/3_4_place.def" $(LAYOUT) flow/detail_place.tcl
	@$(STAGE) 3_5_report "$(BUILD)/3_4_place.odb flow/report_place.tcl $(LAYOUT_INPUTS)" \
	    "$(BUILD)/reports/3_place.summary" $(LAYOUT) flow/report_place.tcl
	@cat $(BUILD)/reports/3_place.summary

# Clock tree
cts: place
	@$(STAGE) 4_1_cts "$(BUILD)/3_4_place.odb flow/cts.tcl $(LAYOUT_INPUTS)" \
	    "$(BUILD)/4_1_cts.odb $(BUILD)/4_1_cts.def" $(LAYOUT) flow/cts.tcl
	@$(STAGE) 4_2_repair "$(BUILD)/4_1_cts.odb flow/cts_repair.tcl $(LAYOUT_INPUTS)" \
	    "$(BUILD)/4_2_repair.odb $(BUILD)/4_2_repair.def" $(LAYOUT) flow/cts_repair.tcl

# Global and detailed route
route: cts
	@$(STAGE) 5_1_global_route "$(BUILD)/4_2_repair.odb flow/global_route.tcl $(LAYOUT_INPUTS)" \
	    "$(BUILD)/5_1_global_route.odb $(BUILD)/5_1_global_route.def $(BUILD)/5_1_route.guide" \
	    $(LAYOUT) flow/global_route.tcl
	@$(STAGE) 5_2_detail_route "$(BUILD)/5_1_global_route.odb $(BUILD)/5_1_route.guide flow/detail_route.tcl \
	    $(LAYOUT_INPUTS)" "$(BUILD)/5_2_detail_route.odb $(BUILD)/5_2_detail_route.def" $(LAYOUT) flow/detail_route.tcl

# Fillers, the ECO on the sign-off command's parasitics of the filled layout, and the routed report of the final
# database on the flow's own extraction
ECO_PARASITICS := $(BUILD)/eco_parasitics
final: route
	@$(STAGE) 5_3_fill "$(BUILD)/5_2_detail_route.odb flow/fill.tcl $(LAYOUT_INPUTS)" \
	    "$(BUILD)/5_3_fill.odb $(BUILD)/5_3_fill.def" $(LAYOUT) flow/fill.tcl
	@$(STAGE) 5_4_eco_parasitics "$(BUILD)/5_3_fill.def $(SIGNOFF)" \
	    "$(ECO_PARASITICS)/parasitics/SS.spef $(ECO_PARASITICS)/parasitics/FF.spef" \
	    signoff run $(SIGNOFF) --only parasitics -D build=$(BUILD) -D layout=5_3_fill --out $(ECO_PARASITICS) -j 4
	@ECO_PARASITICS=$(ECO_PARASITICS)/parasitics $(STAGE) 6_final "$(BUILD)/5_3_fill.odb \
	    $(ECO_PARASITICS)/parasitics/SS.spef $(ECO_PARASITICS)/parasitics/FF.spef flow/eco.tcl $(LAYOUT_INPUTS)" \
	    "$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/reports/6_eco.summary" $(LAYOUT) flow/eco.tcl
	@cat $(BUILD)/reports/6_eco.summary
	@$(STAGE) 6_report "$(BUILD)/6_final.odb flow/report_final.tcl $(LAYOUT_INPUTS)" \
	    "$(BUILD)/reports/6_final.summary $(BUILD)/6_final.ss.spef $(BUILD)/6_final.ff.spef" \
	    $(LAYOUT) flow/report_final.tcl
	@REPORT_MODE=shift $(STAGE) 6_report_shift "$(BUILD)/6_final.odb $(BUILD)/6_final.ss.spef constraints/shift.sdc \
	    flow/report_final.tcl $(LAYOUT_INPUTS)" "$(BUILD)/reports/6_final_shift.summary" $(LAYOUT) flow/report_final.tcl
	@cat $(BUILD)/reports/6_final.summary $(BUILD)/reports/6_final_shift.summary

# GDS of the final layout, merged with the cells' layouts by KLayout
GDS_CELLS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
    $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
    $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
gds: final
	@$(STAGE) 6_gds "$(BUILD)/6_final.def flow/gds.py flow/settings.tcl" "$(BUILD)/6_final.gds" \
	    $(PYTHON_EXE) flow/gds.py $(BUILD)/6_final.def $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    $(BUILD)/6_final.gds --lef $$(tclsh flow/lefs.tcl) --cells $(GDS_CELLS) --empty 'fakeram.*'

# Parasitics of the final layout from the sign-off command's own extraction, at SS, TT and FF
FINAL_PARASITICS := $(BUILD)/signoff_parasitics
parasitics: final
	@$(STAGE) 6_parasitics "$(BUILD)/6_final.def $(SIGNOFF)" \
	    "$(FINAL_PARASITICS)/parasitics/SS.spef $(FINAL_PARASITICS)/parasitics/TT.spef \
	    $(FINAL_PARASITICS)/parasitics/FF.spef" \
	    signoff run $(SIGNOFF) --only parasitics -D build=$(BUILD) --out $(FINAL_PARASITICS) -j 4

# Hand-off views: GDS, abstract, timing models and parasitics at SS, TT and FF, netlist, plain constraints, the
# scan chains and the clock report. A failing clock report fails the target once every view is written,
# since the sign-off's faults read the views.
VIEWS := $(BUILD)/views
views: gds parasitics
	@mkdir -p $(VIEWS)
	FLOW_BUILD=$(BUILD) PARASITICS=$(FINAL_PARASITICS)/parasitics SINK_LATENCIES=$(BUILD)/reports/sink_latencies.txt \
	    scripts/clock_report; echo $$? > $(BUILD)/reports/clock_report.status
	@grep -v set_driving_cell constraints/func.sdc > $(VIEWS)/timing_model.sdc
	@for corner in ss tt ff; do \
	    VIEW_CORNER=$$corner VIEW_PARASITICS=$(FINAL_PARASITICS)/parasitics $(STAGE) 7_views_$$corner \
	        "$(BUILD)/6_final.odb $(FINAL_PARASITICS)/parasitics/SS.spef $(VIEWS)/timing_model.sdc flow/views.tcl \
	        $(LAYOUT_INPUTS)" "$(VIEWS)/$(DESIGN)_$$corner.lib" $(LAYOUT) flow/views.tcl || exit 1; \
	    upper=$$(echo $$corner | tr a-z A-Z); \
	    cp $(FINAL_PARASITICS)/parasitics/$$upper.spef $(VIEWS)/$(DESIGN)_$$corner.spef; \
	done
	@cp $(BUILD)/6_final.gds $(VIEWS)/$(DESIGN).gds
	@scripts/handoff_sdc constraints/func.sdc $(VIEWS)/$(DESIGN)_func.sdc
	@scripts/handoff_sdc constraints/shift.sdc $(VIEWS)/$(DESIGN)_shift.sdc
	@cp $(BUILD)/scan_chains.txt $(VIEWS)/$(DESIGN)_scan_chains.txt
	@cp $(BUILD)/reports/clock_report.txt $(VIEWS)/$(DESIGN)_clock_report.txt
	@ls $(VIEWS)
	@status=$$(cat $(BUILD)/reports/clock_report.status); \
	    [ "$$status" = 0 ] || { echo "views: written, but the clock report failed (exit $$status)" >&2; exit 1; }

# Checks of the routed design: the clock report at SS and FF on the sign-off parasitics, or on the flow's own
# extraction as an early estimate, and utilization, hold buffers and threshold voltages
clock-report: parasitics
	FLOW_BUILD=$(BUILD) PARASITICS=$(FINAL_PARASITICS)/parasitics scripts/clock_report

clock-estimate: final
	FLOW_BUILD=$(BUILD) ESTIMATE=1 scripts/clock_report

check-area: final
	FLOW_BUILD=$(BUILD) scripts/check_area

# Release 2.0: every stage whose inputs changed, the views, the whole sign-off in the background, and beside it
# every check of our own on the final layout. The views come before the sign-off, since its planted scan fault
# reads the views' netlist and scan chains. Each check runs whatever the others find; the sign-off's output
# follows the checks'.
signoff: gds
	@status=0; \
	{ $(MAKE) xcheck && $(MAKE) reset-checks; } > $(BUILD)/reports/rtl_checks.log 2>&1 & \
	rtl_checks=$$!; \
	$(MAKE) views || status=1; \
	signoff run $(SIGNOFF) -D build=$(BUILD) --out $(BUILD)/signoff -j 4 $(SIGNOFF_FLAGS) \
	    > $(BUILD)/reports/signoff.log 2>&1 & \
	signoff_run=$$!; \
	$(MAKE) scan-shift || status=1; \
	FLOW_BUILD=$(BUILD) PLACED_DEF=$(BUILD)/6_final.def scripts/check_floorplan || status=1; \
	FLOW_BUILD=$(BUILD) scripts/check_area || status=1; \
	FLOW_BUILD=$(BUILD) scripts/check_timing_model || status=1; \
	FLOW_BUILD=$(BUILD) scripts/check_abstract || status=1; \
	$(MAKE) check-pins || status=1; \
	$(MAKE) pin-access || status=1; \
	wait $$rtl_checks || status=1; \
	grep -h "XCHECK\|reset checks\|RESET CHECK" $(BUILD)/reports/rtl_checks.log; \
	wait $$signoff_run || status=1; \
	cat $(BUILD)/reports/signoff.log; \
	exit $$status

# Pins and outline of the abstract (make views writes it) against release 1.2's, so that this grade drops into the
# same slots
check-pins:
	scripts/check_pins signoff/pins_release_1_2.txt $(VIEWS)/$(DESIGN).lef

# Releases of the 933 MHz grade, each from its release commit in build/release_VERSION (signoff/releases.txt):
# make signoff-1.2 gives its views, checks and whole sign-off as released, and make layout-1.2 rebuilds its final
# layout and holds the DEF to the release's
signoff-1.0 signoff-1.1 signoff-1.2:
	scripts/release $(@:signoff-%=%) signoff

layout-1.0 layout-1.1 layout-1.2:
	scripts/release $(@:layout-%=%) layout

# Power sources of the sign-off configuration, from the routed grid
power-sources: final
	scripts/power_sources $(BUILD)/6_final.def $(SIGNOFF)

# Checks of the placed design
check-floorplan: place
	scripts/check_floorplan

early: place
	signoff run $(SIGNOFF) -D build=$(BUILD) --early $(BUILD)/3_4_place.def --out $(BUILD)/signoff_early -j $(THREADS)

netlist: place
	@$(STAGE) 3_6_netlist "$(BUILD)/3_4_place.odb flow/netlist.tcl $(LAYOUT_INPUTS)" \
	    "$(BUILD)/3_4_place_equivalence.v" $(LAYOUT) flow/netlist.tcl

equivalence: netlist
	@$(STAGE) 3_7_equivalence "$(BUILD)/3_4_place_equivalence.v $(BUILD)/1_synth.v $(SYNTH_RTL) $(EQUIVALENCE)" \
	    "$(BUILD)/equivalence/report.json" $(EQUIVALENCE) $(BUILD) $(BUILD)/3_4_place_equivalence.v $(SYNTH_RTL)

# Worst setup path of each class at SS, in both modes: on the placed layout, and with PATH_STAGE=6_final on the
# final one with the sign-off parasitics
PATH_STAGE ?= 3_4_place
path-classes: place
	@for mode in func shift; do \
	    PATH_STAGE=$(PATH_STAGE) PATH_MODE=$$mode FLOW_BUILD=$(BUILD) \
	        $(if $(filter 6_final,$(PATH_STAGE)),PATH_PARASITICS=$(FINAL_PARASITICS)/parasitics) \
	        $(LAYOUT) flow/path_classes.tcl > $(BUILD)/logs/path_classes_$(PATH_STAGE)_$$mode.log 2>&1 \
	        || { tail -n 20 $(BUILD)/logs/path_classes_$(PATH_STAGE)_$$mode.log; exit 1; }; \
	    echo "$$mode:"; cat $(BUILD)/reports/path_classes_$(PATH_STAGE)_$$mode.txt; \
	done

# Picture of the placed layout
image: place
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/3_4_place.def IMAGE_FILE=$(BUILD)/$(DESIGN)_placed.png \
	    openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1
	@echo "wrote $(BUILD)/$(DESIGN)_placed.png"

image-routed: final
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/6_final.def IMAGE_FILE=$(BUILD)/$(DESIGN)_routed.png IMAGE_ROUTES=1 \
	    openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD)/logs/image_routed.log 2>&1
	@echo "wrote $(BUILD)/$(DESIGN)_routed.png"

# What CI runs
tools:
	@for tool in $(FLOW_TOOLS) openroad signoff; do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; \
	done

ci: tools
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(THREADS)
	$(MAKE) xcheck
	$(MAKE) reset-checks
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan

# Protocol models, outside CI
model:
	model/run

# Four-state reset check: no control output is unknown after reset
xcheck:
	@mkdir -p build/xcheck
	@printf '%s\n' models/fakeram_256x128.sv models/fakeram7_64x256.sv $(RTL) tests/xcheck_tb.sv > build/xcheck/files.f
	@$(FOUR_STATE_SIM) -f build/xcheck/files.f --top xcheck_tb > build/xcheck/xcheck.log 2>&1; \
	    status=$$?; grep -h "XCHECK" build/xcheck/xcheck.log; \
	    [ $$status -eq 0 ] && grep -q "^XCHECK PASS" build/xcheck/xcheck.log

# Reset checks bound into the RTL's units, over every run of the bench at the core period of design.json, in the
# four-state simulator. They stand outside the bench that the sign-off builds, which must not reach inside the
# design.
BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
RESET_RUNS := $(shell python3 -c 'import json; print(" ".join(a.split()[0].split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
reset-checks:
	@mkdir -p build/reset_checks
	@printf '%s\n' models/fakeram_256x128.sv models/fakeram7_64x256.sv $(RTL) $(BENCH) tb/memtable_reset_checks.sv \
	    > build/reset_checks/files.f
	@failed=0; \
	for run in $(RESET_RUNS); do \
	    args=$$(python3 -c 'import json, sys; print([a for a in json.load(open("design.json"))["bench"]["plusargs"] \
	        if a.split()[0] == "+test=" + sys.argv[1]][0])' $$run); \
	    $(FOUR_STATE_SIM) -f build/reset_checks/files.f --top memtable_engine_tb $$args +period_ns=$(CORE_PERIOD_NS) \
	        > build/reset_checks/$$run.log 2>&1 && grep -q "^BENCH PASS" build/reset_checks/$$run.log \
	        || { echo "RESET CHECK FAIL $$run, see build/reset_checks/$$run.log"; failed=$$((failed + 1)); }; \
	done; \
	echo "reset checks: $$failed of $(words $(RESET_RUNS)) runs failed"; [ $$failed -eq 0 ]

# Scan shift through every chain of the routed netlist, from the views and the chain file that the flow wrote
scan-shift:
	@SCAN_SIM="$(SCAN_SHIFT_SIM)" SCAN_NETLIST=$(VIEWS)/$(DESIGN).v SCAN_CHAINS=$(BUILD)/scan_chains.txt \
	    scripts/scan_shift

# Small picture of the routed layout for the README
doc/layout.png: $(BUILD)/6_final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/6_final.def IMAGE_ROUTES=1 IMAGE_RESOLUTION=0.55 IMAGE_FILE=$@ \
	    openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD)/logs/readme_image.log 2>&1


include eco/pin_access.mk
