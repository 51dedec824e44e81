# Notch blockages for detailed routing

# Put back the notch's blockages that the pre-route hook pulled back
set block [ord::get_db_block]
foreach entry $::notch_blockages {
  lassign $entry trimmed layer original
  odb::dbObstruction_destroy $trimmed
  odb::dbObstruction_create $block $layer {*}$original
}
puts "ROUTE: [llength $::notch_blockages] notch blockages restored"
