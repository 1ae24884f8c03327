# Pin access of the abstract: a trial top of four copies, routed to every signal pin of one, and the kit's DRC deck
# on the merged GDS around those pins

PIN_ACCESS_LEF ?= build/flow/views/$(DESIGN).lef
PIN_ACCESS_GDS ?= build/flow/views/$(DESIGN).gds
PIN_ACCESS_BUILD ?= build/pin_access
PIN_ACCESS_MESSAGES ?= tools/pin_access_messages
PIN_ACCESS_CORES ?= 0-3

PIN_ACCESS_TECH_LEF = $(firstword $(shell tclsh flow/lefs.tcl))
PIN_ACCESS_ENV = PIN_ACCESS_LEF=$(PIN_ACCESS_LEF) PIN_ACCESS_DEF=$(PIN_ACCESS_BUILD)/top.def \
    PIN_ACCESS_BUILD=$(PIN_ACCESS_BUILD)

.PHONY: pin-access
pin-access:
	@mkdir -p $(PIN_ACCESS_BUILD)
	@rm -rf $(PIN_ACCESS_BUILD)/top.def $(PIN_ACCESS_BUILD)/routed.def $(PIN_ACCESS_BUILD)/route.guide \
	    $(PIN_ACCESS_BUILD)/reports $(PIN_ACCESS_BUILD)/gds $(PIN_ACCESS_BUILD)/*.log
	@start=$$(date +%s); \
	$(PIN_ACCESS_ENV) $(LAYOUT) eco/pin_access/top.tcl > $(PIN_ACCESS_BUILD)/top.log 2>&1; \
	grep -h "^trial top\|^pins of" $(PIN_ACCESS_BUILD)/top.log; \
	$(PIN_ACCESS_ENV) $(LAYOUT) eco/pin_access/route.tcl > $(PIN_ACCESS_BUILD)/route.log 2>&1; \
	routed=$$(date +%s); echo "route: $$((routed - start)) s, log $(PIN_ACCESS_BUILD)/route.log"; \
	if [ -f $(PIN_ACCESS_BUILD)/routed.def ]; then \
	    $(PYTHON_EXE) eco/pin_access/gds_drc.py --def $(PIN_ACCESS_BUILD)/routed.def \
	        --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc \
	        --lef $(PIN_ACCESS_TECH_LEF) $(PIN_ACCESS_LEF) --block $(PIN_ACCESS_GDS) --abstract $(PIN_ACCESS_LEF) \
	        --design $(DESIGN) --copy copy_1 --out $(PIN_ACCESS_BUILD)/gds --cores $(PIN_ACCESS_CORES) \
	        > $(PIN_ACCESS_BUILD)/gds_drc.log 2>&1; \
	    echo "GDS DRC: $$(($$(date +%s) - routed)) s, log $(PIN_ACCESS_BUILD)/gds_drc.log"; \
	fi; \
	python3 eco/pin_access/judge.py --messages $(PIN_ACCESS_MESSAGES) --log $(PIN_ACCESS_BUILD)/route.log \
	    --route-drc $(PIN_ACCESS_BUILD)/reports/route_drc.rpt --check-drc $(PIN_ACCESS_BUILD)/reports/check_drc.rpt \
	    --tech-lef $(PIN_ACCESS_TECH_LEF) --lef $(PIN_ACCESS_LEF) --design $(DESIGN) \
	    --top-def $(PIN_ACCESS_BUILD)/top.def --routed-def $(PIN_ACCESS_BUILD)/routed.def \
	    --gds-drc $(PIN_ACCESS_BUILD)/gds/gds_drc.json
