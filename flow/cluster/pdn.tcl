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
# Rails on M1 and M2, short M5 straps between the PEs, and the M8 and M9 mesh. M8 pairs lie over
# both edge strips and the spine's centre, so every strip of logic has one above it.
set south_strip [expr {$strip_height / 2 - $core_margin}]
set north_strip [expr {$die_height - $strip_height / 2 - $core_margin}]
set m8_pitch [expr {($north_strip - $south_strip) / 14}]
set m8_offset [expr {$south_strip - $mesh_width - $mesh_spacing / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 2.1
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch -offset $m8_offset
# The M9 straps run to the die's edges, where they meet their copies in the abutted neighbours; at
# the core boundary they ended 0.261 um short of the N and S edges.
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The M6 and M7 cuts of the stack need a wider pitch than pdngen's default to meet via spacing.
# A stack as tall as the 1.6 um M8 strap leaves M6 pads wider than the deck's 640 nm (M6.W.2):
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
