# ASAP7 VIEWS
# The kit is used in place from the flow installation. Compressed Liberty is unpacked once into
# build/h_flow/kit, because ABC reads only plain files.

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_build [file normalize build/h_flow/kit]

proc kit_tag {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

proc kit_unpacked {path} {
  if {[file extension $path] ne ".gz"} {
    return $path
  }
  file mkdir $::kit_build
  set plain [file join $::kit_build [file rootname [file tail $path]]]
  if {![file exists $plain]} {
    exec gzip -dc $path > $plain.part
    file rename -force $plain.part $plain
  }
  return $plain
}

# Liberty of the standard cells, corner SS, TT or FF
proc kit_cell_libs {corner vts} {
  set libs {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set pattern $::kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*
      set found [lsort [glob $pattern]]
      # SIMPLE RVT FF comes in two dates, and the older one matches the other groups.
      lappend libs [kit_unpacked [lindex $found 0]]
    }
  }
  return $libs
}

proc kit_cell_lefs {vts} {
  set lefs {}
  foreach vt $vts {
    lappend lefs $::kit_dir/lef/asap7sc7p5t_28_[kit_tag $vt]_1x_220121a.lef
  }
  return $lefs
}

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_sram fakeram_256x64
set kit_sram_lef $kit_dir/lef/$kit_sram.lef
# The macro has one typical view, used at every corner.
set kit_sram_lib $kit_dir/lib/NLDM/$kit_sram.lib
