# PLACEMENT BLOCKAGES
# The channel blockages steer global placement only. The detailed placer's
# check counts the endcaps and taps inside a blockage as outside the rows
# (DPL-0004) and stops the flow, so the blockages are removed here.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
