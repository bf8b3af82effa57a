# ------------------------------------------------------------------
# extract.tcl  Top parasitics by extraction corner, and netlist
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]

read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
read_db [setting INPUT]

set views  [setting VIEW_DIR]
set design [setting DESIGN]
set rules  [file join [setting PLATFORM_DIR] rcx_patterns.rules]

# ==================================================================
# Parasitics
# ==================================================================

# One extraction for each corner, with the model of the rules that
# EXTRACTION_MODELS names for it. The platform's wire estimates
# (setRC.tcl) are not read here: they overwrite the layers' resistance,
# which the extractor then takes, and gave 44% less wire resistance
# than the technology LEF, which the flat timing check reads.
foreach {corner model} [setting EXTRACTION_MODELS] {
    define_process_corner -ext_model_index $model $corner
    extract_parasitics -ext_model_file $rules
    write_spef $views/$design.$corner.spef
}

# ==================================================================
# Netlist
# ==================================================================

# The netlist with scan, from the same database as the parasitics so
# that their names agree. Fillers carry no logic and are left out.
write_verilog -remove_cells [setting FILL_CELLS] $views/$design.v
