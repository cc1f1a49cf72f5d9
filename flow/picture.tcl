# ----------------------------------------------------------------------------
# picture.tcl : small layout picture of a stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, without the supply mesh
set hidden {
    Layers/M8 Layers/M9 Layers/V8 Layers/Pad
    Nets/Power Nets/Ground
    Misc/Instances/Names
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image {*}$options -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
