# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeram7_64x28}
set macro_counts {fakeram_256x64 8 fakeram7_128x64 2 fakeram7_64x28 4}   ;# instances of each
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# CORNERS
set corner_names {ss ff}
set corner_tags {ss SS tt TT ff FF}

# RUN
set design saimaa_demod
set results $::env(RESULTS_DIR)
set threads $::env(THREADS)
set flow_sdc constraints/flow.sdc

# FLOORPLAN
set target_utilization 0.50
set aspect_ratio 1.25           ;# width over height
set core_margin 2.7             ;# die edge to core, ten rows
# The outline is derived from the netlist until RTL freeze; the derived width and height are then
# written here, so that later netlists keep it.
set frozen_core {179.766 143.91}   ;# frozen at RTL freeze, see the plan
set macro_halo 2.0
set macro_pin_tracks {0.012 0.048}   ;# offset and pitch of the M4 tracks that the SRAM pins sit on
# Depth of the pin channel in front of each macro class's pin edge; a bank pair shares one.
set pin_channels {fakeram_256x64 10.0 fakeram7_128x64 10.0 fakeram7_64x28 10.0}
set bank_master fakeram_256x64  ;# the deinterleaver's macro class
set bank_edge {}                ;# core edge of a single row of tall banks; empty, a north and a south row
set survivor_site band          ;# survivor column in the decoder band, or east of the bank block
set bank_pair_gap 6.0           ;# back to back, halos and a strip for routing
set column_centre 0.40          ;# 64x28 column, share of the core width from the west edge
set column_gap 3.0              ;# between the 64x28 macros
set survivor_gap 3.0
set egress_strip 12.0           ;# east of the survivors, for the egress registers at the east pins
set acs_logic 0                 ;# the ACS fence takes the array's registers and clock gates only
set acs_fill {}                 ;# the ACS fence's fill by its own cells; empty, the whole band
set north_window {0.38 0.46}    ;# core_clk and core_rst_n, shares of the core width from the west edge
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25             ;# taps every 25 um keep every cell within 30 um of one

# SCAN
set scan_swap {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_core_chains 15
set scan_fe_chain 15
set scan_pairs {meta_q sync_q rst_n_q1 rst_n_q2}   ;# synchronizer stages, first and second

# POWER
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
# M7 and M8 straps stand at a third of the M9 pitch, because at 21.6 um one M7 strap per net fed the
# whole corner-turn column (four SRAMs at 3 mW each) and its drop reached 2.65%.
set m7_width 0.544
set m7_spacing 0.5
set m7_pitch 7.2
set m8_width 1.6
set m8_spacing 2.0
set m8_pitch 7.2
set m9_width 1.6
set m9_spacing 2.0
set m9_pitch 21.6

# PLACEMENT
set place_density 0.62
# Repair aims 25% under the 160 ps transition limit, so that the flight stepping's 120 ps is within reach.
set slew_margin 25
set cap_margin 10
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* *DFF*_R *DFF*_SL}

# SPARE CELLS
# A group in every tile of the core that holds rows; tile, mix and cell choice are derived in the plan.
set spare_prefix spare_
set spare_tile 20.0             ;# um, nominal side of a tile
set spare_min_free 0.20         ;# share of a tile in free rows that calls for a group
set spare_mix {
    nand2 NAND2x1_ASAP7_75t_L  nand3 NAND3x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L    nor3 NOR3x1_ASAP7_75t_L
    inv0 INVx2_ASAP7_75t_L     inv1 INVx2_ASAP7_75t_L
    aoi21 AOI21x1_ASAP7_75t_L  oai21 OAI21x1_ASAP7_75t_L
    xor2 XOR2x1_ASAP7_75t_L    buf BUFx4_ASAP7_75t_L
}
set spare_flop SDFHx1_ASAP7_75t_L    ;# every second group
set spare_tie TIELOx1_ASAP7_75t_L

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_macro_gate ICGx4_ASAP7_75t_L          ;# the SRAM clock gates' cell, as the RTL instantiates it
set clock_macro_pin_buffer BUFx16f_ASAP7_75t_L  ;# drives the 25 fF SRAM clock pin
set clock_macro_stages 75.0      ;# ps, SRAM gate and pin buffer
set clock_macro_wire_delay 0.3   ;# ps a um from the SRAM gate to the SRAM's pin
set clock_macro_reach 25.0       ;# um past the nearest tap to the SRAM's pin
set clock_macro_wire_weight 0.2  ;# ps a um, to prefer the nearer of two taps alike
set clock_macro_gates_per_net 4
# Register groups' gates, by name pattern, that the tree must clock at one level: any that arrives over
# clock_level_tolerance later than the earliest of its set moves onto that one's tree net.
set clock_level_gates {}
set clock_level_tolerance 20.0   ;# ps
set hold_margin 10              ;# ps over the 5 ps hold uncertainty
set port_hold_margin 15         ;# ps more on paths from input ports
set setup_margin 0

# ROUTING
set signal_layers M2-M7
set clock_layers M5-M6   ;# as the tree was estimated
set layer_adjustment 0.3
# Each flavour has its own implant, so every flavour needs fillers of its own.
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# MODE FILES
# The sign-off file of each mode, and the file that the views' timing models are written from.
set mode_sdcs {func constraints/func.sdc shift constraints/shift.sdc}
set views_sdc constraints/views.sdc
# The pin plan whose shapes the floorplan takes over, so that every build keeps the pins of the base's
# abstract of release 1.2.1 and each grade's LEF replaces the base's in the chip top; empty, the floorplan
# places the pins itself.
set fixed_pins flow/pins.lef

# GRADES AND OUTLINES
# A speed grade's or outline's build (make's GRADE, passed as FLOW_GRADE) takes this flow with its own
# settings on top: flow/GRADE.tcl.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne "base"} {
    source flow/$::env(FLOW_GRADE).tcl
}
