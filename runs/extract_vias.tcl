# ==========================================================================
# extract_vias.tcl
# Extraction of a routed database, via resistance on or off
# ==========================================================================
#
# EXTRACT_LAYOUT=DEF|DB EXTRACT_SPEF=OUT EXTRACT_VIAS=1|0 openroad -exit runs/extract_vias.tcl
#
# The layout tool runs the same script on its database; openroad reads the
# DEF, since it can't read that database.

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set layout $::env(EXTRACT_LAYOUT)
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}

# Cut resistances of the sign-off's extraction, in ohms a cut. The kit's
# technology LEF gives none, so both extractors take the vias as shorts
# unless the database carries these values.
set cut_resistance {
    V1 17.2  V2 17.2  V3 17.2
    V4 11.8  V5 11.8
    V6  8.2  V7  8.2
    V8  6.3  V9  6.3
}
if {$::env(EXTRACT_VIAS)} {
    dict for {layer ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}
foreach layer {V1 V4 V6 V8} {
    puts [format "extract_vias: %s %.1f ohm" $layer [[[ord::get_db_tech] findLayer $layer] getResistance]]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
