# Release 1.2: FILL bit 31 (NEARLY_FULL) as a metal-only change on the spare cells of release 1.1. The base is
# release 1.1's final layout, built by its own targets in build/eco, which this ECO only reads.

ECO12 := build/eco_1_2
ECO12_SOURCE := $(ECO12)/source
# Release 1.2's patches in order: interface, RTL, bench, applied after release 1.1's
ECO12_PATCHES := eco/1_2/1_nearly_full_interface.patch eco/1_2/2_nearly_full_rtl.patch \
    eco/1_2/3_nearly_full_bench.patch
ECO12_SIGNOFF := signoff/$(DESIGN)_1_2.toml

ECO12_STAGE = FLOW_BUILD=$(ECO12) FLOW_THREADS=$(THREADS) FLOW_FATAL=$(FATAL_MESSAGES) FLOW_HOOKS=$(LAYOUT_HOOKS) \
    FLOW_VERSIONS="$(TOOL_VERSIONS)" ECO_BASE=$(ECO) flow/run_stage
ECO12_RTL = $(filter-out %/models/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO12_SOURCE)/design.json"))["files"]))'))

.PHONY: eco12-source eco12-base eco12-synth eco12-difference eco12-cells eco12-route eco12-final eco12-gds \
    eco12-parasitics eco12-views eco12-equivalence eco12-clock-change eco12-view-change eco12-masks eco12-clock-spacing

# Twice-patched copy of the sources, with design.json naming the copy
eco12-source: $(ECO12_SOURCE)/design.json
$(ECO12_SOURCE)/design.json: design.json $(ECO_PATCHES) $(ECO12_PATCHES) eco/source.py \
    $(wildcard rtl/*.sv tb/*.sv doc/*.rst models/*.sv)
	@python3 eco/source.py $(ECO12_SOURCE) $(ECO_PATCHES) $(ECO12_PATCHES)

# Release 1.1's final layout, rebuilt by its own stages and held to its reference
eco12-base: eco-gds
	@{ $(FLOW_TOOL_VERSIONS); echo "signoff $$(signoff --version)"; echo "openroad $$(openroad -version 2>&1 | head -n 1)"; \
	    echo "klayout $$(klayout -v)"; } | python3 eco/check_base.py $(ECO)/6_final.def eco/1_2/base_reference.txt \
	    tools/base_versions.txt

# Synthesis of the twice-patched RTL, with the script and settings of release 1.0
eco12-synth: eco12-source
	@mkdir -p $(ECO12)/reports
	@$(ECO12_STAGE) 1_synth "$(ECO12_RTL) tools/synth.tcl $(SETTINGS)" "$(ECO12)/1_synth.v" \
	    $(SYNTHESIZE) $(ECO12) $(ECO12_RTL)

# Logic difference against release 1.1's final netlist, its cells and nets named after the change
ECO12_PREFIX := eco_nearly_full
eco12-difference: eco12-base eco12-synth
	@$(ECO12_STAGE) 6_0_base_netlist "$(ECO)/6_final.odb eco/base_netlist.tcl $(LAYOUT_INPUTS)" "$(ECO12)/base.v" \
	    $(LAYOUT) eco/base_netlist.tcl
	@$(ECO12_STAGE) 6_0_difference "$(ECO12)/1_synth.v $(ECO12)/base.v $(ECO_DIFFERENCE)" "$(ECO12)/changed.txt" \
	    $(ECO_DIFFERENCE) $(ECO12)/difference $(ECO12)/1_synth.v $(ECO12)/base.v $(ECO12)/changed.txt
	@$(ECO12_STAGE) 6_0_edits "$(ECO12)/1_synth.v $(ECO12)/base.v $(ECO12)/changed.txt eco/logic_difference.py" \
	    "$(ECO12)/edits.tcl $(ECO12)/reports/6_0_edits.txt" \
	    python3 eco/logic_difference.py --prefix $(ECO12_PREFIX) $(ECO12)/1_synth.v $(ECO12)/base.v \
	    $(ECO12)/changed.txt $(ECO12)/edits.tcl $(ECO12)/reports/6_0_edits.txt $(SLOW_LIBS)
	@cat $(ECO12)/reports/6_0_edits.txt

# Gates of the difference mapped onto free spare cells and wired in; no cell is added, moved or resized
ECO12_SPARE_DISTANCE := 60
eco12-cells: eco12-difference
	@$(ECO12_STAGE) 6_1_spares "$(ECO12)/edits.tcl $(ECO)/6_final.def eco/spare_map.py" \
	    "$(ECO12)/spares.tcl $(ECO12)/reports/6_1_spares.txt" \
	    python3 eco/spare_map.py --max-distance $(ECO12_SPARE_DISTANCE) $(ECO12)/edits.tcl $(ECO)/6_final.def \
	    $(ECO12)/spares.tcl $(ECO12)/reports/6_1_spares.txt $(SLOW_LIBS)
	@cat $(ECO12)/reports/6_1_spares.txt
	@$(ECO12_STAGE) 6_1_cells "$(ECO)/6_final.odb $(ECO12)/spares.tcl eco/spares.tcl $(LAYOUT_INPUTS)" \
	    "$(ECO12)/6_1_cells.odb $(ECO12)/6_1_cells.def $(ECO12)/6_1_changed_nets.txt" $(LAYOUT) eco/spares.tcl
	@grep -h "^ECO:" $(ECO12)/logs/6_1_cells.log

# Route of the changed nets alone, up to M4 and a track clear of clock wires, with every other net held; the
# splice, and the wiring compared with release 1.1's: a rerouted net outside the change's list fails
ECO12_CLOCK_TRACKS := 1
# Old pins that a tap may not join: the router found no access point on the first, and its tap to the second
# broke end-of-line spacing, in the runs that set up this stage
ECO12_TAP_AVOIDED := eco/1_2/tap_pins_avoided.txt
eco12-route: eco12-cells
	@$(ECO12_STAGE) 6_2_scratch "$(ECO)/6_final.def $(ECO12)/6_1_cells.def $(ECO12)/6_1_changed_nets.txt \
	    $(ECO12)/6_1_lost_nets.txt eco/hold_nets.py eco/hold_wires.py $(ECO12_TAP_AVOIDED)" "$(ECO12)/6_2_scratch.def" \
	    $(PYTHON_EXE) eco/hold_nets.py scratch $$(tclsh flow/lefs.tcl) -- $(ECO)/6_final.def $(ECO12)/6_1_cells.def \
	    $(ECO12)/6_1_changed_nets.txt $(ECO12)/6_1_lost_nets.txt $(ECO12_CLOCK_TRACKS) $(ECO12)/6_2_scratch.def \
	    $(ECO12)/reports/6_2_scratch.txt $(ECO12_TAP_AVOIDED)
	@cat $(ECO12)/reports/6_2_scratch.txt
	@$(ECO12_STAGE) 6_2_route "$(ECO12)/6_2_scratch.def eco/route_1_2.tcl $(LAYOUT_INPUTS)" \
	    "$(ECO12)/6_2_scratch_routed.def" $(LAYOUT) eco/route_1_2.tcl
	@$(ECO12_STAGE) 6_2_splice "$(ECO12)/6_1_cells.def $(ECO12)/6_2_scratch_routed.def $(ECO12)/6_1_changed_nets.txt \
	    eco/hold_nets.py eco/hold_wires.py" "$(ECO12)/6_2_spliced.def" \
	    $(PYTHON_EXE) eco/hold_nets.py splice $(ECO12)/6_1_cells.def $(ECO12)/6_2_scratch_routed.def \
	    $(ECO12)/6_1_changed_nets.txt $(ECO12)/6_2_spliced.def
	@$(ECO12_STAGE) 6_final "$(ECO12)/6_2_spliced.def eco/final_1_2.tcl $(LAYOUT_INPUTS)" \
	    "$(ECO12)/6_final.odb $(ECO12)/6_final.def" $(LAYOUT) eco/final_1_2.tcl
	@python3 eco/compare_routes.py $(ECO)/6_final.def $(ECO12)/6_final.def $(ECO12)/reports/6_routes.txt \
	    $(ECO12)/6_1_changed_nets.txt --listed-only
	@cp $(ECO)/scan_chains.txt $(ECO12)/scan_chains.txt

# Routed reports of the final database on the flow's own extraction
eco12-final: eco12-route
	@$(ECO12_STAGE) 6_report "$(ECO12)/6_final.odb flow/report_final.tcl $(LAYOUT_INPUTS)" \
	    "$(ECO12)/reports/6_final.summary $(ECO12)/6_final.ss.spef $(ECO12)/6_final.ff.spef" \
	    $(LAYOUT) flow/report_final.tcl
	@REPORT_MODE=shift $(ECO12_STAGE) 6_report_shift "$(ECO12)/6_final.odb $(ECO12)/6_final.ss.spef \
	    constraints/shift.sdc flow/report_final.tcl $(LAYOUT_INPUTS)" "$(ECO12)/reports/6_final_shift.summary" \
	    $(LAYOUT) flow/report_final.tcl
	@cat $(ECO12)/reports/6_final.summary $(ECO12)/reports/6_final_shift.summary

eco12-gds: eco12-final
	@$(ECO12_STAGE) 6_gds "$(ECO12)/6_final.def flow/gds.py flow/settings.tcl" "$(ECO12)/6_final.gds" \
	    $(PYTHON_EXE) flow/gds.py $(ECO12)/6_final.def $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    $(ECO12)/6_final.gds --lef $$(tclsh flow/lefs.tcl) --cells $(GDS_CELLS) --empty 'fakeram.*'

ECO12_MASK_LAYERS := M1 M2 M3 M4 V0 V1 V2 V3

# Masks: every GDS layer that differs from release 1.1's, with its shape count; only M1 to M4 and the vias
# below M4 may
eco12-masks: eco12-gds eco-gds
	$(PYTHON_EXE) eco/mask_xor.py $(ECO)/6_final.gds $(ECO12)/6_final.gds $(ECO12)/reports/masks.txt \
	    --allow $(ECO12_MASK_LAYERS) --threads 4

# Sign-off parasitics and hand-off views of release 1.2. A failing clock report stops them.
ECO12_SIGNOFF_PARASITICS := $(ECO12)/signoff_parasitics
ECO12_VIEWS := $(ECO12)/views
eco12-parasitics: eco12-final
	@$(ECO12_STAGE) 6_parasitics "$(ECO12)/6_final.def $(ECO12_SIGNOFF)" \
	    "$(ECO12_SIGNOFF_PARASITICS)/parasitics/SS.spef $(ECO12_SIGNOFF_PARASITICS)/parasitics/TT.spef \
	    $(ECO12_SIGNOFF_PARASITICS)/parasitics/FF.spef" \
	    signoff run $(ECO12_SIGNOFF) --only parasitics -D build=$(ECO12) --out $(ECO12_SIGNOFF_PARASITICS) -j 4

eco12-views: eco12-gds eco12-parasitics
	@mkdir -p $(ECO12_VIEWS)
	@PARASITICS=$(ECO12_SIGNOFF_PARASITICS)/parasitics SINK_LATENCIES=$(ECO12)/reports/sink_latencies.txt \
	    $(ECO12_STAGE) 7_clock_report "$(ECO12)/6_final.def $(ECO12_SIGNOFF_PARASITICS)/parasitics/SS.spef \
	    $(ECO12_SIGNOFF_PARASITICS)/parasitics/TT.spef $(ECO12_SIGNOFF_PARASITICS)/parasitics/FF.spef \
	    scripts/clock_report" "$(ECO12)/reports/clock_report.txt $(ECO12)/reports/sink_latencies.txt" \
	    scripts/clock_report
	@sed -n '/^clock /,/^$$/p' $(ECO12)/reports/clock_report.txt
	@grep -v set_driving_cell constraints/func.sdc > $(ECO12_VIEWS)/timing_model.sdc
	@for corner in ss tt ff; do \
	    VIEW_CORNER=$$corner VIEW_PARASITICS=$(ECO12_SIGNOFF_PARASITICS)/parasitics $(ECO12_STAGE) 7_views_$$corner \
	        "$(ECO12)/6_final.odb $(ECO12_SIGNOFF_PARASITICS)/parasitics/SS.spef $(ECO12_VIEWS)/timing_model.sdc \
	        flow/views.tcl $(LAYOUT_INPUTS)" "$(ECO12_VIEWS)/$(DESIGN)_$$corner.lib" $(LAYOUT) flow/views.tcl || exit 1; \
	    upper=$$(echo $$corner | tr a-z A-Z); \
	    cp $(ECO12_SIGNOFF_PARASITICS)/parasitics/$$upper.spef $(ECO12_VIEWS)/$(DESIGN)_$$corner.spef; \
	done
	@cp $(ECO12)/6_final.gds $(ECO12_VIEWS)/$(DESIGN).gds
	@scripts/handoff_sdc constraints/func.sdc $(ECO12_VIEWS)/$(DESIGN)_func.sdc
	@scripts/handoff_sdc constraints/shift.sdc $(ECO12_VIEWS)/$(DESIGN)_shift.sdc
	@cp $(ECO12)/scan_chains.txt $(ECO12_VIEWS)/$(DESIGN)_scan_chains.txt
	@cp $(ECO12)/reports/clock_report.txt $(ECO12_VIEWS)/$(DESIGN)_clock_report.txt
	@ls $(ECO12_VIEWS)

# The final netlist against the synthesis of the twice-patched RTL: no register input may differ
eco12-equivalence: eco12-views
	@$(ECO_DIFFERENCE) $(ECO12)/equivalence $(ECO12)/1_synth.v $(ECO12_VIEWS)/$(DESIGN).v \
	    $(ECO12)/reports/eco_equivalence.txt
	@test ! -s $(ECO12)/reports/eco_equivalence.txt || { echo "ECO EQUIVALENCE FAIL"; exit 1; }
	@echo "ECO EQUIVALENCE PASS"

# Every clock sink within 1 ps of release 1.1's at SS and FF, and every timing-model arc within 2 ps, on
# sign-off's parasitics of both
eco12-clock-change: eco12-views eco-views
	python3 eco/compare_latency.py --max-ps 1 $(ECO)/reports/sink_latencies.txt $(ECO12)/reports/sink_latencies.txt \
	    $(ECO12)/reports/clock_change.txt

eco12-view-change: eco12-views eco-views
	@status=0; for corner in ss tt ff; do \
	    python3 eco/compare_views.py --max-ps 2 $(ECO_VIEWS)/$(DESIGN)_$$corner.lib \
	        $(ECO12_VIEWS)/$(DESIGN)_$$corner.lib $(ECO12)/reports/view_change_$$corner.txt || status=1; \
	done; exit $$status

# Picture of the spare groups with the spares that release 1.2 uses
doc/spares_1_2.png: $(ECO12)/6_final.def eco/spares_image.py
	python3 eco/spares_image.py $(ECO12)/6_final.def $@ $$(tclsh flow/lefs.tcl)

# Spacing of the new wires from the clock wires on M1 to M4, against the route's rule of one free track, and
# whether each closer piece lies where the route set no keep-out. A measurement: it does not fail on a finding.
eco12-clock-spacing: eco12-route
	$(PYTHON_EXE) eco/clock_spacing.py $$(tclsh flow/lefs.tcl | cut -d' ' -f1) $(ECO)/6_final.def \
	    $(ECO12)/6_final.def $(ECO12)/6_1_changed_nets.txt $(ECO12)/reports/clock_spacing.txt \
	    --tracks $(ECO12_CLOCK_TRACKS) --lefs $$(tclsh flow/lefs.tcl | cut -d' ' -f2-)
