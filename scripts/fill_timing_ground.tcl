# OpenRCX ignores dbFill, so every fill shape is copied onto a special ground net that it does see. The
# fill itself is kept, and nothing else in the copy changes.
read_db $::env(FILL_ODB)
set block [ord::get_db_block]

if {[$block findNet FILL_GROUND] ne "NULL"} {
  puts "FAIL fill ground: $::env(FILL_ODB) already has a net FILL_GROUND"
  exit 1
}
set net [odb::dbNet_create $block FILL_GROUND]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]

# FILL SHAPES
set count 0
set per_layer {}
foreach fill [$block getFills] {
  set layer [$fill getTechLayer]
  set box [$fill getRect]
  odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
  dict incr per_layer [$layer getName]
  incr count
}

dict for {name shapes} $per_layer {
  puts "fill ground: $name $shapes shapes"
}
puts "fill ground: $count fill shapes on FILL_GROUND"
write_db $::env(FILL_GROUNDED_ODB)
