source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl

# Liberty only sets the units that the wire model needs.
read_libs $vts
read_db $build/eco.odb
write_stage $build/final.odb
write_def $build/final.def

# HAND-OFF NETLIST AND PARASITICS
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build/final.v
set_kit_rc
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final.spef
