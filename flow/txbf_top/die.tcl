# Top die from the partition's footprint

source flow/txbf_top/floorplan.tcl

# Set the square box of side 2n, with the rows from core_ly
set ::env(DIE_AREA) [list 0 0 $::side $::side]
set ::env(CORE_AREA) [list 0 $::core_ly $::side $::core_uy]
utl::info FLW 1007 "partition [format %.2f $::partition_width] x [format %.2f $::partition_height], n [format %.2f $::half], die $::env(DIE_AREA)"
