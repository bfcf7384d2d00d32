# rows stop at the 10 um keep-out round each macro
cut_rows -halo_width_x 10 -halo_width_y 10

# rows under keep-outs
# rows that lie wholly inside a placement blockage (the lane row and its channels at the top) would
# only collect rails without vias, so they are removed.
set block [ord::get_db_block]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set keep_out [$blockage getBBox]
    if {[$keep_out xMin] <= [$box xMin] && [$keep_out yMin] <= [$box yMin] &&
        [$keep_out xMax] >= [$box xMax] && [$keep_out yMax] >= [$box yMax]} {
      odb::dbRow_destroy $row
      break
    }
  }
}
