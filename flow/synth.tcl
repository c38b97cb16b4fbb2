set top $::env(TOP)
set out $::env(OUT)
set period $::env(PERIOD_PS)
set vts $::env(VTS)
source [file dirname [info script]]/lib/kit.tcl

# LIBRARIES
set cell_libs [kit_cell_libs SS $vts]
foreach lib $cell_libs {
  yosys read_liberty -lib $lib
}
yosys read_liberty -lib $kit_sram_lib

# SOURCES
# A hardened block is read from its Liberty view once it exists, and from its RTL header until then.
set slang_args [list --top $top --best-effort-hierarchy]
set sources $::env(RTL)
foreach block [split [string trim [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]]] {
  set view [expr {[info exists ::env(BLOCK_LIB)] ? $::env(BLOCK_LIB) : ""}]
  if {$view ne "" && [file exists $view]} {
    yosys read_liberty -lib $view
    set sources [lsearch -all -inline -not -glob $sources */$block.sv]
  } else {
    lappend slang_args --blackboxed-module $block
  }
}
yosys read_slang {*}$sources {*}$slang_args
yosys hierarchy -check -top $top
yosys proc

# REGISTER ARRAYS
# Unpacked arrays are mapped to flops here, one word an entry, because the memory passes of the
# generic synthesis merge their ports into wider words. That renames the flops (row 4 of the
# write buffer's age matrix came out as older[0][8] to [15]), and the comparison with the RTL
# then finds no partner for them.
yosys memory_collect
yosys memory_map

# SYNCHRONISERS
# Every first stage is marked, so that no scan chain ends on one.
yosys setattr -set sync_first 1 sync_2ff*/w:d %co1 sync_2ff*/t:\$dff %i
yosys setattr -set sync_first 1 reset_sync*/w:rst_n_async %co1 reset_sync*/t:\$dff %i

# GENERIC SYNTHESIS
# Adders are mapped as Kogge-Stone prefix trees. The default ripple carry of the FP32 align
# and add stages alone takes about 850 ps at SS, and ABC does not restructure it.
yosys synth -top $top -flatten -booth -run :fine
yosys opt -fast -full
yosys memory_map
yosys opt -full
yosys techmap -map +/techmap.v -map +/choices/kogge-stone.v
yosys opt -fast
yosys opt_clean -purge
yosys rename -wire -suffix _reg t:\$_*DFF*

# FLOPS
# Every register becomes DFFHQNx1, whose scan twin SDFHx1 the scan step swaps in. DFFHQx4 has
# no scan twin.
set seq_lib [lsearch -inline -glob $cell_libs *SEQ_[lindex $vts 0]_SS*]
yosys dfflegalize -cell \$_DFF_P_ 01
set flop_dont_use {}
foreach pattern {DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASR* SDF* DHL* DLL* ICG*} {
  lappend flop_dont_use -dont_use $pattern
}
yosys dfflibmap -liberty $seq_lib {*}$flop_dont_use
yosys opt

# COMBINATIONAL MAPPING
set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[kit_tag [lindex $vts 0]]"
puts $handle "set_load 3.898"
close $handle
# ABC sees no flop, wire or derate. Clock to QN, setup, uncertainty and wires take about 250 ps
# of the period, so it maps for the rest.
set abc_args [list -D [expr {$period - 250}] -constr $constr]
foreach lib $cell_libs {
  lappend abc_args -liberty $lib
}
# The x1p and xp sizes are left out as in the platform's own flow. Scan flops and clock gates
# come only from the scan step and the clock_gate wrapper.
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
  lappend abc_args -dont_use $pattern
}
yosys abc {*}$abc_args
yosys opt_clean -purge

# NETLIST CLEANUP
set tag [kit_tag [lindex $vts 0]]
yosys setundef -zero
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
yosys insbuf -buf BUFx2_ASAP7_75t_$tag A Y
yosys opt_clean -purge
yosys check -assert

# OUTPUTS
yosys tee -q -o $out/synth_cells.rpt stat -top $top {*}[concat {*}[lmap lib $cell_libs {list -liberty $lib}]]
yosys tee -q -o $out/sync_first.txt select -list a:sync_first
yosys write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
