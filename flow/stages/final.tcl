source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl

# Liberty only sets the units that the wire model needs.
read_libs $vts
# A level with a setup recovery after its ECO names that stage's database (SOURCE).
read_db $build/[expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "eco"}].odb
write_stage $build/final.odb
write_def $build/final.def

# HAND-OFF NETLIST AND PARASITICS
# The top's ECO also fills beside its SLVT cells with SLVT fillers (flow/cluster/flavours.tcl).
set removed [concat $fill_cells [list $tap_cell]]
foreach cell $fill_cells {
  set twin [regsub {_ASAP7_75t_[RL]$} $cell _ASAP7_75t_SL]
  if {$twin ni $removed && [[ord::get_db] findMaster $twin] ne "NULL"} {
    lappend removed $twin
  }
}
write_verilog -remove_cells $removed $build/final.v
set_kit_rc
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final.spef
