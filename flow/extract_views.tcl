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
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(VIEW_OUT)
