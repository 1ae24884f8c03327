# Settings of the layout flow, by stage

# Design and build folder
set design memtable_engine
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Kit views
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef]

# Liberty by corner. The SRAMs have a typical view only, which every corner takes.
proc corner_libs {corner} {
    set libs {}
    foreach vt {RVT LVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            lappend libs {*}[glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
        }
    }
    lappend libs $::platform/lib/NLDM/fakeram_256x128.lib $::platform/lib/NLDM/fakeram7_64x256.lib
}
set slow_libs [corner_libs SS]
set typical_libs [corner_libs TT]
set fast_libs [corner_libs FF]
set rc_settings $platform/setRC.tcl
set tracks $platform/openRoad/make_tracks.tcl

# Synthesis maps every register to DFFHQNx1, whose scan twin is SDFHx1. Clock gates and the reset synchronizers'
# flops come only from the RTL, and the kit's small cells with crowded pins are left out.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DHL* DLL* SDF* ICG* DFFASRHQN*}
set synth_units {command_intake context_table bank_manager memtable_bank result_merge response_port flush_unit
    apb_bridge control_registers height_generator}

# Layout repair keeps to the same cells, with the scan flops in place of the plain ones
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFLQ* DHL* DLL* SDFL* ICG* DFFASRHQN*}

# Floorplan. The die is fixed at the outline that 53% utilization gave the RTL at its freeze (specification,
# Floorplan), so a new synthesis can't move it.
set site asap7sc7p5t
set die_width 378.0
set die_height 191.16
set utilization 0.53
set core_margin 2.16
set west_strip 35.0
set east_logic 36.0
set min_mid_strip 7.0
set min_tap_row 14.0
set macro_halo 2.0
set macro_gap 0.1
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Macros by hierarchy: banks from west to east, each with its key and record SRAMs for nodes 0 to 255 (south)
# and 256 to 511 (north), and the flush unit's page buffers
set bank_instances {u_bank_0 u_bank_1 u_bank_2 u_bank_3}
set bank_macro fakeram_256x128
set bank_macro_roles {key_south *key*low* key_north *key*high* record_south *record*low* record_north *record*high*}
set flush_instance u_flush_unit
set page_macro fakeram7_64x256

# Pins, and release 1.2's pin list that fixes every signal pin's shape
set pin_reference signoff/pins_release_1_2.txt
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_pin_layer M7
set clock_pin_inset 4.0

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m8 {width 1.4 spacing 4.0 pitch 10.8 offset 2.85}
set strap_m9 {width 1.6 spacing 23.4 pitch 50.0 offset 12.5}
set cut_pitch_m6_m9 {0.34 0.114}
set cut_pitch_m8_m9 0.114
set stack_columns 2

# Scan
set scan_twin {DFFHQN SDFH}
set core_chains 9
set apb_chain 9
set synchronizer_stages {first_stage second_stage}
set scan_band 5.0

# Placement
set place_density 0.62
set signal_layers {M2 M7}

# Clock tree. The taps lie on the trunk in the west strip, in each bank's channel and in the east strip, and each
# clock gate stands at the tap nearest the centre of its registers, which for the relay gates is often the next
# bank's. The trunk runs on M6 and M7 at the wire width of 0.16 um, the least that the layers' width tables allow
# above the minimum. Wider trunk wires gained nothing: the extraction rules give every width the resistance of the
# narrowest, and the wider wire only added capacitance.
set clock_gates {u_clock_gate_west u_clock_gate_relay_0 u_clock_gate_bank_0 u_clock_gate_relay_1 u_clock_gate_bank_1
    u_clock_gate_relay_2 u_clock_gate_bank_2 u_clock_gate_relay_3 u_clock_gate_bank_3 u_clock_gate_east}
set clock_gate_cell ICGx1_ASAP7_75t_R

# The RTL's clock gate drives one buffer input, and behind it the tree builder gave the relay registers, which
# span the die, five levels and 220 ps (runs 18 and 19). The layout takes the gate's stronger SLVT twin, which
# took the latest gate's estimated mean arrival from 379.3 to 280.1 ps on the 2.0 placement with the taps above.
set clock_gate_layout_cell ICGx4_ASAP7_75t_SL
set trunk_cell BUFx24_ASAP7_75t_SL
set branch_cell BUFx16f_ASAP7_75t_SL
set tree_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set trunk_layers M6-M7
set trunk_width 0.16
set trunk_spacing 0.072
set trunk_inset 4.0
set balance_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set balance_tolerance 6.0
set balance_allowance 20.0
set sram_lead 20.0
set sram_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set sram_max_slew 70.0

# Repair behind the tree and on routes, in ps
set setup_margin 15
set hold_margin 20
set hold_buffer_percent 8

# ECO on the sign-off parasitics, in ps. The flow's earlier repairs work on estimates, which left FF hold 16 ps
# under their margin at sign-off.
set eco_setup_margin 10
set eco_hold_margin 10

# Global route: share of each layer's capacity held back. The buses between the banks cross the mid strip on the
# horizontal layers, so M4 and M6 keep less back.
set route_adjustments {M2 0.2 M3 0.2 M4 0.1 M5 0.2 M6 0.1 M7 0.2}

# Fillers
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_SL}

# Spare cells for later metal-only changes (specification, Spare cells): one group for each share of placed cell
# area in a tile, in um2, with the west and east strips at half the share of the SRAM columns
set spare_tile 20.0
set spare_area_strip 36.0
set spare_area_columns 72.0
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_cells {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R}
