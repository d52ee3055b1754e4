source $::env(PROJECT_DIR)/flow/geometry.tcl

# HALOS
# Rows stop a halo short of every SRAM, and a smaller one along the pin edges, where the bank registers
# belong.
cut_rows -halo_width_x $halo -halo_width_y $pin_halo

# COLUMN GAP
# The gap between the columns is a routing corridor between the middle band and the channels, so it
# takes no cells beside the SRAMs.
set gap_llx [expr {round(($column_x(0) + $sram_width) * $dbu)}]
set gap_urx [expr {round($column_x(1) * $dbu)}]
foreach row {0 1 2 3} {
  set lly [expr {round(($row_y($row) - $pin_halo) * $dbu)}]
  set ury [expr {round(($row_y($row) + $sram_height + $pin_halo) * $dbu)}]
  odb::dbBlockage_create $block $gap_llx $lly $gap_urx $ury
}
