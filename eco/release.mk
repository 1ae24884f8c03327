# Release 1.1: the FILL register and spare cells, by ECO on the routed database of release 1.0. The base is built
# by release 1.0's own targets in build/flow, which the ECO only reads.

ECO := build/eco
ECO_SOURCE := $(ECO)/source
# Release 1.1's own two patches, named: later releases keep theirs in folders of their own
ECO_PATCHES := eco/fill_register.patch eco/fill_register_bench.patch
ECO_SIGNOFF := signoff/$(DESIGN)_1_1.toml
ECO_VIEWS := $(ECO)/views
ECO_SIGNOFF_PARASITICS := $(ECO)/signoff_parasitics
TECH_LEF = $(firstword $(shell tclsh flow/lefs.tcl))
ECO_STAGE = FLOW_BUILD=$(ECO) FLOW_THREADS=$(THREADS) FLOW_FATAL=$(FATAL_MESSAGES) FLOW_HOOKS=$(LAYOUT_HOOKS) \
    FLOW_VERSIONS="$(TOOL_VERSIONS)" ECO_BASE=$(BUILD) flow/run_stage
ECO_RTL = $(filter-out %/models/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))'))
SLOW_LIBS = $(shell printf 'source flow/settings.tcl\nputs $$slow_libs\n' | tclsh)

.PHONY: eco-source eco-base eco-synth eco-difference eco-cells eco-route eco-final eco-gds eco-parasitics \
    eco-views eco-equivalence eco-clock-change eco-clock-trace eco-view-change signoff-1.0

# Patched copy of the sources: RTL, bench and documents, with design.json naming the copy
eco-source: $(ECO_SOURCE)/design.json
$(ECO_SOURCE)/design.json: design.json $(ECO_PATCHES) eco/source.py $(wildcard rtl/*.sv tb/*.sv doc/*.rst models/*.sv)
	@python3 eco/source.py $(ECO_SOURCE) $(ECO_PATCHES)

# Release 1.0's final layout, held to its reference
eco-base: final gds
	@{ $(FLOW_TOOL_VERSIONS); echo "signoff $$(signoff --version)"; echo "openroad $$(openroad -version 2>&1 | head -n 1)"; \
	    echo "klayout $$(klayout -v)"; } | python3 eco/check_base.py $(BUILD)/6_final.def eco/base_reference.txt tools/base_versions.txt

# Synthesis of the patched RTL, with the script and settings of release 1.0
eco-synth: eco-source
	@mkdir -p $(ECO)/reports
	@$(ECO_STAGE) 1_synth "$(ECO_RTL) tools/synth.tcl $(SETTINGS)" "$(ECO)/1_synth.v" $(SYNTHESIZE) $(ECO) $(ECO_RTL)

# Logic difference: the base's netlist, the register inputs whose logic differs, and the cells that mend them
eco-difference: eco-base eco-synth
	@$(ECO_STAGE) 6_0_base_netlist "$(BUILD)/6_final.odb eco/base_netlist.tcl $(LAYOUT_INPUTS)" "$(ECO)/base.v" \
	    $(LAYOUT) eco/base_netlist.tcl
	@$(ECO_STAGE) 6_0_difference "$(ECO)/1_synth.v $(ECO)/base.v $(ECO_DIFFERENCE)" "$(ECO)/changed.txt" \
	    $(ECO_DIFFERENCE) $(ECO)/difference $(ECO)/1_synth.v $(ECO)/base.v $(ECO)/changed.txt
	@$(ECO_STAGE) 6_0_edits "$(ECO)/1_synth.v $(ECO)/base.v $(ECO)/changed.txt eco/logic_difference.py" \
	    "$(ECO)/edits.tcl $(ECO)/reports/6_0_edits.txt" \
	    python3 eco/logic_difference.py $(ECO)/1_synth.v $(ECO)/base.v $(ECO)/changed.txt $(ECO)/edits.tcl \
	    $(ECO)/reports/6_0_edits.txt $(SLOW_LIBS)
	@cat $(ECO)/reports/6_0_edits.txt

# New cells and spare groups in free sites, every base cell locked
eco-cells: eco-difference
	@$(ECO_STAGE) 6_1_keepout "$(BUILD)/6_final.def eco/clock_keepout.py" "$(ECO)/clock_keepout.tcl" \
	    python3 eco/clock_keepout.py $(BUILD)/6_final.def $(ECO)/clock_keepout.tcl
	@$(ECO_STAGE) 6_1_cells "$(BUILD)/6_final.odb $(ECO)/edits.tcl $(ECO)/clock_keepout.tcl eco/cells.tcl \
	    eco/settings.tcl $(LAYOUT_INPUTS)" "$(ECO)/6_1_cells.odb $(ECO)/6_1_cells.def $(ECO)/6_1_changed_nets.txt" \
	    $(LAYOUT) eco/cells.tcl
	@grep -h "^ECO:" $(ECO)/logs/6_1_cells.log

# Route of the changed nets with the clock network held, the splice, fill, and the wiring compared with the base
eco-route: eco-cells
	@$(ECO_STAGE) 6_2_scratch "$(ECO)/6_1_cells.def $(ECO)/6_1_lost_nets.txt eco/hold_wires.py" "$(ECO)/6_2_scratch.def" \
	    python3 eco/hold_wires.py scratch $(TECH_LEF) $(ECO)/6_1_cells.def $(ECO)/6_1_lost_nets.txt $(ECO)/6_2_scratch.def
	@$(ECO_STAGE) 6_2_route "$(ECO)/6_2_scratch.def eco/route.tcl $(LAYOUT_INPUTS)" "$(ECO)/6_2_scratch_routed.def" \
	    $(LAYOUT) eco/route.tcl
	@$(ECO_STAGE) 6_2_splice "$(ECO)/6_1_cells.def $(ECO)/6_2_scratch_routed.def eco/hold_wires.py" \
	    "$(ECO)/6_2_spliced.def" \
	    python3 eco/hold_wires.py splice $(ECO)/6_1_cells.def $(ECO)/6_2_scratch_routed.def $(ECO)/6_2_spliced.def
	@$(ECO_STAGE) 6_final "$(ECO)/6_2_spliced.def eco/fill.tcl $(LAYOUT_INPUTS)" "$(ECO)/6_final.odb $(ECO)/6_final.def" \
	    $(LAYOUT) eco/fill.tcl
	@python3 eco/compare_routes.py $(BUILD)/6_final.def $(ECO)/6_final.def $(ECO)/reports/6_routes.txt \
	    $(ECO)/6_1_changed_nets.txt
	@cp $(BUILD)/scan_chains.txt $(ECO)/scan_chains.txt

# Routed reports of the final database on the flow's own extraction
eco-final: eco-route
	@$(ECO_STAGE) 6_report "$(ECO)/6_final.odb flow/report_final.tcl $(LAYOUT_INPUTS)" \
	    "$(ECO)/reports/6_final.summary $(ECO)/6_final.ss.spef $(ECO)/6_final.ff.spef" $(LAYOUT) flow/report_final.tcl
	@REPORT_MODE=shift $(ECO_STAGE) 6_report_shift "$(ECO)/6_final.odb $(ECO)/6_final.ss.spef constraints/shift.sdc \
	    flow/report_final.tcl $(LAYOUT_INPUTS)" "$(ECO)/reports/6_final_shift.summary" $(LAYOUT) flow/report_final.tcl
	@cat $(ECO)/reports/6_final.summary $(ECO)/reports/6_final_shift.summary

eco-gds: eco-final
	@$(ECO_STAGE) 6_gds "$(ECO)/6_final.def flow/gds.py flow/settings.tcl" "$(ECO)/6_final.gds" \
	    $(PYTHON_EXE) flow/gds.py $(ECO)/6_final.def $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    $(ECO)/6_final.gds --lef $$(tclsh flow/lefs.tcl) --cells $(GDS_CELLS) --empty 'fakeram.*'

# Sign-off parasitics of both releases, for the views and the clock comparison
eco-parasitics: eco-final
	@$(ECO_STAGE) 6_parasitics "$(ECO)/6_final.def $(ECO_SIGNOFF)" \
	    "$(ECO_SIGNOFF_PARASITICS)/parasitics/SS.spef $(ECO_SIGNOFF_PARASITICS)/parasitics/TT.spef $(ECO_SIGNOFF_PARASITICS)/parasitics/FF.spef" \
	    signoff run $(ECO_SIGNOFF) --only parasitics -D build=$(ECO) --out $(ECO_SIGNOFF_PARASITICS) -j 4

# Hand-off views of release 1.1 from the ECO's final database. A failing clock report stops them.
eco-views: eco-gds eco-parasitics
	@mkdir -p $(ECO_VIEWS)
	@PARASITICS=$(ECO_SIGNOFF_PARASITICS)/parasitics SINK_LATENCIES=$(ECO)/reports/sink_latencies.txt \
	    $(ECO_STAGE) 7_clock_report "$(ECO)/6_final.def $(ECO_SIGNOFF_PARASITICS)/parasitics/SS.spef \
	    $(ECO_SIGNOFF_PARASITICS)/parasitics/TT.spef $(ECO_SIGNOFF_PARASITICS)/parasitics/FF.spef scripts/clock_report" \
	    "$(ECO)/reports/clock_report.txt $(ECO)/reports/sink_latencies.txt" scripts/clock_report
	@sed -n '/^clock /,/^$$/p' $(ECO)/reports/clock_report.txt
	@grep -v set_driving_cell constraints/func.sdc > $(ECO_VIEWS)/timing_model.sdc
	@for corner in ss tt ff; do \
	    VIEW_CORNER=$$corner VIEW_PARASITICS=$(ECO_SIGNOFF_PARASITICS)/parasitics $(ECO_STAGE) 7_views_$$corner \
	        "$(ECO)/6_final.odb $(ECO_SIGNOFF_PARASITICS)/parasitics/SS.spef $(ECO_VIEWS)/timing_model.sdc flow/views.tcl \
	        $(LAYOUT_INPUTS)" "$(ECO_VIEWS)/$(DESIGN)_$$corner.lib" $(LAYOUT) flow/views.tcl || exit 1; \
	    upper=$$(echo $$corner | tr a-z A-Z); \
	    cp $(ECO_SIGNOFF_PARASITICS)/parasitics/$$upper.spef $(ECO_VIEWS)/$(DESIGN)_$$corner.spef; \
	done
	@cp $(ECO)/6_final.gds $(ECO_VIEWS)/$(DESIGN).gds
	@scripts/handoff_sdc constraints/func.sdc $(ECO_VIEWS)/$(DESIGN)_func.sdc
	@scripts/handoff_sdc constraints/shift.sdc $(ECO_VIEWS)/$(DESIGN)_shift.sdc
	@cp $(ECO)/scan_chains.txt $(ECO_VIEWS)/$(DESIGN)_scan_chains.txt
	@cp $(ECO)/reports/clock_report.txt $(ECO_VIEWS)/$(DESIGN)_clock_report.txt
	@ls $(ECO_VIEWS)

# The ECO's final netlist against the synthesis of the patched RTL: no register input may differ
eco-equivalence: eco-views
	@$(ECO_DIFFERENCE) $(ECO)/equivalence $(ECO)/1_synth.v $(ECO_VIEWS)/$(DESIGN).v $(ECO)/reports/eco_equivalence.txt
	@test ! -s $(ECO)/reports/eco_equivalence.txt || { echo "ECO EQUIVALENCE FAIL"; exit 1; }
	@echo "ECO EQUIVALENCE PASS"

# Release 1.0's views, which the comparisons read: the base is held to its reference, so views once written stand,
# and the comparisons do not build them again (its clock report takes about 20 minutes)
BASE_VIEWS_DONE := $(BUILD)/reports/sink_latencies.txt
$(BASE_VIEWS_DONE):
	$(MAKE) views

# Latency of every clock sink at SS and FF on sign-off's parasitics, release 1.1 against release 1.0, whose views
# write their sinks' latencies
eco-clock-change: eco-views $(BASE_VIEWS_DONE)
	python3 eco/compare_latency.py $(BUILD)/reports/sink_latencies.txt $(ECO)/reports/sink_latencies.txt \
	    $(ECO)/reports/clock_change.txt

# Cause of the sink-latency changes: the clock nets whose capacitance changed in sign-off's extraction at SS and FF,
# neighbour by neighbour, with the nets that the ECO changed marked
eco-clock-trace: eco-views $(BASE_VIEWS_DONE)
	@for corner in ss ff; do \
	    upper=$$(echo $$corner | tr a-z A-Z); \
	    python3 eco/trace_coupling.py --sinks $(BUILD)/reports/sink_latencies.txt $(ECO)/reports/sink_latencies.txt \
	        $(ECO)/6_final.def $$corner $(FINAL_PARASITICS)/parasitics/$$upper.spef \
	        $(ECO_SIGNOFF_PARASITICS)/parasitics/$$upper.spef $(ECO)/6_1_changed_nets.txt \
	        $(ECO)/reports/clock_trace_$$corner.txt || exit 1; \
	done

# Arcs of the timing models, release 1.1 against release 1.0's views built from the base
eco-view-change: eco-views $(BASE_VIEWS_DONE)
	@for corner in ss tt ff; do \
	    python3 eco/compare_views.py $(VIEWS)/$(DESIGN)_$$corner.lib $(ECO_VIEWS)/$(DESIGN)_$$corner.lib \
	        $(ECO)/reports/view_change_$$corner.txt || exit 1; \
	done

# Release 1.0's sign-off, as it was released
signoff-1.0: gds
	@status=0; \
	$(MAKE) views || status=1; \
	signoff run $(SIGNOFF) -D build=$(BUILD) --out $(BUILD)/signoff -j 4 $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# Picture of the spare groups and the FILL logic for the documents
doc/spares.png: $(ECO)/6_final.def eco/spares_image.py
	python3 eco/spares_image.py $(ECO)/6_final.def $@ $$(tclsh flow/lefs.tcl)
