# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# OPENING
# The mesh stays clear of the area pins at the spine's centre, where the wafer delivers the clocks.
set block [ord::get_db_block]
set spine_centre [expr {$strip_height + $pe_height + $spine_height / 2}]
set half [expr {int($opening_size / 2 * 1000)}]
set centre_x [expr {int($die_width / 2 * 1000)}]
set centre_y [expr {int($spine_centre * 1000)}]
foreach layer {M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]
}

# CORE GRID
# Rails on M1 and M2, short M5 straps between the PEs, and the M8 and M9 mesh. The M8 pairs repeat
# 33 times from one PE row's middle to the other's (5.5 um), with a pair over each edge strip, so
# that each 0.12 um M5 strap of a PE meets a stack of its net every 5.5 um. At a 23.2 um pitch
# the PEs' straps carried their current up to 11.6 um to a stack (3.9 ohm a micrometre).
set m8_pitch [expr {($pe_height + $spine_height) / 33}]
set pe_middle [expr {$strip_height + $pe_height / 2 - $core_margin}]
set m8_offset [expr {fmod($pe_middle, $m8_pitch) - ($m8_width + $m8_spacing) / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 2.1
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset \
  -starts_with GROUND
# The M9 straps run to the die's edges, where they meet their copies in the abutted neighbours; at
# the core boundary they ended 0.261 um short of the N and S edges.
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The M6 and M7 cuts of the stack need a wider pitch than pdngen's default to meet via spacing.
# A stack as tall as a 1.6 um M8 strap leaves M6 pads wider than the deck's 640 nm (M6.W.2):
# its cut rows are capped at six (0.44 um pads).
set stack_rows 6
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Via stacks from the mesh down to each PE's M5 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells pe \
  -halo [list $pe_halo $pe_halo $pe_halo $pe_halo]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows

pdngen
