# One line per instance: name, master, location, orientation and placement status, sorted by name
read_db $::env(INSTANCES_ODB)
set lines {}
foreach inst [[ord::get_db_block] getInsts] {
  lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set channel [open $::env(INSTANCES_OUT) w]
puts $channel [join [lsort -index 0 $lines] "\n"]
close $channel
puts "instances: [llength $lines] written to $::env(INSTANCES_OUT)"
