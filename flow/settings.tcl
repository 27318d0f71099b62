# KIT
# Views come from the flow's IHP SG13G2 platform, which sign-off reads too. Its technology LEF names the top via rules differently from the PDK's own copy, so a layout made with one cannot be read with the other.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform [file join $flow_home platforms ihp-sg13g2]
set tech_lef [file join $platform lef sg13g2_tech.lef]
set cell_lef [file join $platform lef sg13g2_stdcell.lef]
set slow_lib [file join $platform lib sg13g2_stdcell_slow_1p08V_125C.lib]
set rc_values [file join $platform setRC.tcl]
set rcx_rules [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]

set band_buffer RM_IHPSG13_1P_256x48_c2_bm_bist
set template_bank RM_IHPSG13_1P_512x64_c2_bm_bist
set noise_state RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_masters [list $band_buffer $template_bank $noise_state]
set macro_lefs [lmap master $macro_masters { file join $platform lef $master.lef }]
set macro_slow_libs [lmap master $macro_masters { file join $platform lib ${master}_slow_1p08V_125C.lib }]
set fast_libs [concat [file join $platform lib sg13g2_stdcell_fast_1p32V_m40C.lib] \
    [lmap master $macro_masters { file join $platform lib ${master}_fast_1p32V_m55C.lib }]]
set corner_libs(slow) [concat $slow_lib $macro_slow_libs]
set corner_libs(fast) $fast_libs
set corner_libs(typ) [concat [file join $platform lib sg13g2_stdcell_typ_1p20V_25C.lib] \
    [lmap master $macro_masters { file join $platform lib ${master}_typ_1p20V_25C.lib }]]

# DESIGN
set top maltonic_wfs
set threads 4
# The layout is built and repaired at the 130 MHz grade, the faster of the two grades that it is signed off at. Each mode's constraints for that grade:
set mode_sdc [dict create func constraints/func_130.sdc mbist constraints/mbist_130.sdc shift constraints/shift.sdc capture constraints/capture.sdc]
set func_sdc [dict get $mode_sdc func]

# SYNTHESIS
# Pad cells are barred so that no input pad stands in for a buffer. The bus holder is no logic cell, and clock gates come only from the RTL.
set synth_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1}
set kept_cells {sg13g2_slgcp_1 sg13g2_mux2_1}

# FLOORPLAN
set core_utilisation 0.52
set layout_growth 1.38                ;# scan, clock tree and repair on top of the synthesized area, as measured on release 4.0's layout in run 23 (1.382)
set die_aspect 1.5                    ;# width over height, of the die
set core_rows 421                     ;# release 2.1's core, 2,518.6 x 1,591.4 um, in a die of 2,557.0 x 1,704.8 um
set core_sites 5247
set site CoreSite
set margin_x 19.2                     ;# 40 sites
set margin_y 56.7                     ;# 15 rows, room for the ring and its bars

# MACROS
set macro_halo 20.0
set bank_channel 100.0                ;# between the pin edges of a facing pair
set mirror_gap 120.0                  ;# between the two pairs of a column
set band_channel 40.0                 ;# between neighbouring band buffers
set mouth_depth 60.0                  ;# soft blockage reaching into the core from a channel mouth
set logic_band 40.0                   ;# least rows between a macro row and the column

# PINS
set pin_places flow/pin_places.tcl    ;# recorded places, written by flow/pin_record.py or flow/pin_query.tcl
set north_pins {pix_* clk_core rst_core_n}
set south_pins {slope_*}
set west_pins {mirror_in*}
set east_pins {mirror_out* pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr tck trst_n tms tdi tdo tdo_en scan_*}

# ROUTING
set min_route_layer Metal1
set max_route_layer Metal5

# POWER GRID
set rail_width 0.44
set macro_strap_width 1.6             ;# Metal5 over the macros, every supply band crossed in either orientation
set macro_strap_pitch 25.0
set top_width 16.0                    ;# TopMetal1, which also keeps that layer above its least density
set top_pitch 120.0
set top_offset 30.0
set bar_width 20.0                    ;# north and south ring sides on Metal5, with TopMetal1 bars over them
set bar_spacing 6.0
set bar_offset 2.0
set side_width 4.0                    ;# east and west ring sides on TopMetal1
set side_spacing 2.0
set side_offset 2.0
set bar_clearance 3.0
set bar_via_step 40.0

# PLACEMENT
set layout_dont_use {sg13g2_sighold sg13g2_lgcp_1}
set place_density 0.55
set place_seed 1
set max_wire_length 600.0             ;# um a stage of design repair, which alone bounds the nets that case analysis or a tie holds constant

# SPARE CELLS
# Each group holds every gate below, one spare tie of each kind and the flip-flops of its clock. The grid's pitch and the reach are derived in the floorplan note.
set spare_pitch 350.0
set spare_reach 330.0                 ;# farthest register from a group at global placement, Manhattan, 20 um inside the target
set spare_gates {
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    and2 sg13g2_and2_1 1
    or2 sg13g2_or2_1 1
    inv sg13g2_inv_1 2
    buf sg13g2_buf_2 1
    mux2 sg13g2_mux2_1 1
    xor2 sg13g2_xor2_1 1
    tiehi sg13g2_tiehi 1
    tielo sg13g2_tielo 1
}
set spare_flops {
    clk_core {dff_core sg13g2_sdfrbp_1 2}
    pclk {dff_pclk sg13g2_sdfrbp_1 2}
    tck {dff_tck sg13g2_dfrbp_1 2}
}
set spare_input_tie sg13g2_tielo
set spare_tie_fanout 8

# SCAN
set scan_chains 8
set chain_spread 8                    ;# longest less shortest chain, in flip-flops
set lockup_cell sg13g2_dllrq_1
set scan_swap {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# CLOCK TREE
set timing_modes {func shift capture}  ;# mbist reads the func constraints unchanged
set cts_cluster_size 8                ;# the library's fanout limit binds the tree too
set cts_max_skew 0.3
set cts_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set pclk_delay_cell sg13g2_buf_4
set pclk_tolerance 0.05
set sram_lead 0.35                    ;# aimed lead of a macro's clock pins over its read-data registers, at the slow corner
set sram_lead_limit 0.5               ;# the most that the specification lets a macro's clock lead its registers
set sram_lead_reach 500.0             ;# farthest tree buffer, Manhattan, that may drive a macro's clock buffer; template bank 1's nearest early ones lay 433 to 489 um away (run 23)
set sram_lead_buffer sg13g2_buf_4     ;# the buffer that drives a macro's two clock pins
set sram_lead_delay sg13g2_buf_1      ;# in front of it where the tree buffer arrives too early
set clock_gate_cell sg13g2_slgcp_1

# TIMING REPAIR
set setup_margin 0.1                  ;# the routed design read 0.2 ns below its global route at 130 MHz (run 20)
set hold_margin 0.1                   ;# hold into the SRAM inputs moves by this much once the routes are in
set hold_buffer_percent 8
set port_buffer_cell sg13g2_buf_4

# GLOBAL ROUTE
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set constant_stage_reach 150.0        ;# um, beyond which a size 1 or 2 driver of a constant net takes size 4
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# DETAILED ROUTE
# Routed repair reads the slow corner's extraction for setup and the fast corner's for hold, as sign-off does, so its margins are only those of the extractor's selective pricing.
set routed_corner_rules 1
set routed_setup_margin 0.05
set routed_hold_margin 0.03
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# HAND-OFF VIEWS
set handoff_modes {func mbist shift capture func_130 mbist_130}   ;# constraints of both grades, each from constraints/MODE.sdc

# LAYOUT
# The compact derivative keeps every setting above that its outline does not move, and takes the rest from its own file.
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : ""}]
if {$layout ne ""} {
    source flow/settings_$layout.tcl
}
