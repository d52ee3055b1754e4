# Bank array geometry, from the core box, the SRAM size and the halos. Sourced by the floorplan hooks and
# by the floorplan check.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

set sram_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set halo $::env(MACRO_HALO)
set pin_halo $::env(MACRO_PIN_HALO)
set gap $::env(COLUMN_GAP)
set channel $::env(CHANNEL_HEIGHT)

# COLUMNS
# The east column is flush with the core edge, the west column a gap further in.
set column_x(1) [expr {$core_urx - $sram_width}]
set column_x(0) [expr {$column_x(1) - $gap - $sram_width}]
set array_llx [expr {$column_x(0) - $halo}]

# ROWS
# Rows 0 and 3 sit on the south and north edges. Rows 0 and 2 are mirrored, so that the pin edges of rows
# 0 and 1 face channel A and those of rows 2 and 3 face channel B.
set row_y(0) $core_lly
set row_y(1) [expr {$row_y(0) + $sram_height + $channel}]
set row_y(3) [expr {$core_ury - $sram_height}]
set row_y(2) [expr {$row_y(3) - $channel - $sram_height}]
array set row_orient {0 MX 1 R0 2 MX 3 R0}
set band_lly [expr {$row_y(1) + $sram_height}]
set band_ury $row_y(2)
set front_urx [expr {$array_llx - $halo}]

if {$band_ury - $band_lly < $channel} {
  error [format "middle band %.1f um high, less than a channel: the core is too low for the bank array" [expr {$band_ury - $band_lly}]]
}

# SRAM INSTANCES
# Bank k is the acc_bank instance with index k in its hierarchical name. Row k/2 holds beam k/2, with
# half 0 in the west column.
set banks {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} continue
  if {![regexp {bank[^0-9/]*([0-9]+)} [$inst getName] -> index]} {
    error "no bank index in SRAM instance [$inst getName]"
  }
  if {[dict exists $banks $index]} {
    error "bank $index found twice: [[dict get $banks $index] getName] and [$inst getName]"
  }
  dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "SRAM banks found: [lsort -integer [dict keys $banks]], expected 0 to 7"
}
