# Partition views by corner
# The session reads the partition's slow view at every corner, as it does the SRAMs' only view,
# so each further corner takes the partition's own view here.
foreach view_corner [lrange $repair_corners 1 end] {
    read_liberty -corner $view_corner $partition_abstract/${partition_cell}_$view_corner.lib
}
