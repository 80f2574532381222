# Top power grid: rails and M5 straps in the top's regions, an M8/M9 mesh over the die, and via
# stacks from the mesh down to the partitions' M5 supply pins

source flow/scripts/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows, straps and mesh
# The M9 straps of each net repeat at the bump pitch, VSS half a pitch from VDD, so that every
# bump of either grid lands on a strap of its own net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width(M8) \
    -spacing [expr {$mesh_pitch(M8) / 2.0 - $mesh_width(M8)}] -pitch $mesh_pitch(M8) \
    -offset [expr {$mesh_pitch(M8) / 4.0}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width(M9) \
    -spacing [expr {$mesh_pitch(M9) / 2.0 - $mesh_width(M9)}] -pitch $mesh_pitch(M9) \
    -offset [expr {$mesh_offset - $mesh_width(M9) / 2.0}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stock via arrays break the cut spacing on V6 and on V8, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# Partitions
# Their supply pins are M5 straps, joined to the M8 mesh by stacks through M6 and M7 only where
# the two cross, so that M6 and M7 stay free for the top's signals over the partitions.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_cell \
    -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $stack_cut_pitch

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

source flow/scripts/checkpoint.tcl
