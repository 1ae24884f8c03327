# The tools of the flow and their command lines

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck
SIMULATOR := poppy
FLOW_TOOLS := gatesyn laypnr eqcheck

# Each stage's hash takes in the tools' versions, so a new version runs the flow again
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -n 1; laypnr -version 2>&1 | head -n 1; eqcheck --version 2>&1 | head -n 1)

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
EQUIVALENCE = tools/equivalence

# Messages that fail a stage although the tool went on: constraints that match nothing, grids that can't be
# repaired, errors
FATAL_MESSAGES := tools/fatal_messages

# Commands of the layout tool's own, sourced by every layout stage
LAYOUT_HOOKS := tools/hooks.tcl

# Four-state simulation of the reset check, with the kit's sequential cell models (clock gate, reset synchronizer)
FOUR_STATE_SIM = poppy sim -nospecify -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Four-state simulation of the scan shift through the routed netlist, with the kit's cell models
SCAN_SHIFT_SIM = poppy sim -nospecify --threads 4 --build-threads 4
