# expect: chain 98 of cluster breaks after 199 flops
# The scan input of flop 200 of the top's chain 98 is cut from the chain.
set handle [open flow/cluster/scan_chains.map]
set chain ""
set victim ""
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    set position 0
  } elseif {$chain == 98 && [string trim $line] ne "" && [incr position] == 200} {
    set victim [string trim $line]
    break
  }
}
close $handle
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $victim} {
    [$inst findITerm SI] disconnect
  }
}
