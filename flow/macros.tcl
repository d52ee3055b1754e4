source $::env(PROJECT_DIR)/flow/geometry.tcl

dict for {index inst} $banks {
  set row [expr {$index / 2}]
  set column [expr {$index % 2}]
  $inst setOrient $row_orient($row)
  $inst setLocation [expr {round($column_x($column) * $dbu)}] [expr {round($row_y($row) * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "bank %d: %s at %.2f %.2f %s" $index [$inst getName] $column_x($column) $row_y($row) $row_orient($row)]
}
