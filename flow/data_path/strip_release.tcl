# Link-pin strip, released after global placement

# Remove the strip's blockage before repair and legalization
# The legalizer's check counts every tap cell under a blockage as outside its row.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
