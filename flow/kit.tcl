# ----------------------------------------------------------------------------
# kit.tcl : ASAP7 views used by synthesis and layout
# ----------------------------------------------------------------------------

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir      [file join $platform_dir lib NLDM]
set lef_dir      [file join $platform_dir lef]

# Technology and cells
set tech_lef     [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs    [list \
    [file join $lef_dir asap7sc7p5t_28_L_1x_220121a.lef] \
    [file join $lef_dir asap7sc7p5t_28_R_1x_220121a.lef] \
    [file join $lef_dir asap7sc7p5t_28_SL_1x_220121a.lef]]
set cell_gds     [list \
    [file join $platform_dir gds asap7sc7p5t_28_L_220121a.gds] \
    [file join $platform_dir gds asap7sc7p5t_28_R_220121a.gds] \
    [file join $platform_dir gds asap7sc7p5t_28_SL_220121a.gds]]

# SRAM macros
set macro_names  {fakeram_256x128 fakeram7_64x256}
set macro_lefs   [lmap name $macro_names { file join $lef_dir $name.lef }]
set macro_libs   [lmap name $macro_names { file join $lib_dir $name.lib }]

# Liberty by corner
# LVT comes first, so that it sets the units and the default flop and
# clock-buffer flavour; the macros' typical-only views come last.
set corner_code(slow) SS
set corner_code(fast) FF
set corner_code(typ)  TT
foreach corner {slow fast typ} {
    set code $corner_code($corner)
    set libs($corner) {}
    foreach vt {LVT RVT SLVT} {
        lappend libs($corner) \
            [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib] \
            [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz] \
            [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz] \
            [file join $lib_dir asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz] \
            [file join $lib_dir asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz]
    }
    set libs($corner) [concat $libs($corner) $macro_libs]
}

# Cells kept out of the netlist
# Flops without a scan twin (DFFHQx4, the falling-edge and reset flops),
# latches, and the smallest gates, whose pins crowd the lower metals.
# Synthesis also keeps out the scan flops, which replace its flops on the
# floorplan.
set dont_use_cells {
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*
    *x1p*_ASAP7* *xp*_ASAP7*
}
set synthesis_dont_use_cells [concat $dont_use_cells SDF*]

# Hold delay cells
# The HB cells fall under the small-cell pattern above, but one of them
# gives the hold delay of three or four buffers in less area, so the
# stages that repair hold free them again.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Special cells
set tap_cell       TAPCELL_ASAP7_75t_L
set site_name      asap7sc7p5t
set fill_cells     {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
