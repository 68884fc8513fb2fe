# Hand-off parasitics

source [file dirname [info script]]/settings.tcl

# Read the routed layout from its DEF
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

# Extract with the kit's rules and the cut resistances of the routing stage
source [file dirname [info script]]/extract.tcl
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(VIEW_OUT)
