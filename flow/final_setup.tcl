# Final database set-up

# Drop the placement blockages
# They have done their work, and the GDS merge would draw them on a layer of
# their own.
set block [ord::get_db_block]
set blockages [$block getBlockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts "Final: dropped [llength $blockages] placement blockages"
