# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and macros over the lower metals, without the supply straps
set hidden {Layers/TopMetal1 Layers/TopMetal2 Layers/Metal5 Layers/Metal4 Nets/Power Nets/Ground Misc/Instances/Names}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
