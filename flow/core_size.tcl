set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# AREA AFTER SCAN INSERTION
# Buffers from ABC are removed later in this step, every tie cell is copied for each of its loads, and
# every flop becomes its scan twin.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_buf_* $name]} {
    continue
  } elseif {[string match sg13g2_tie* $name]} {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set cell_area [expr {$cell_area + ([llength [[$pin getNet] getITerms]] - 1) * $area}]
      }
    }
  } elseif {[regsub {^sg13g2_df} $name sg13g2_sdf twin] && [set scan [$db findMaster $twin]] ne "NULL"} {
    set cell_area [expr {$cell_area + double([$scan getWidth]) * [$scan getHeight] / $dbu / $dbu}]
    incr flops
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# Width and height are rounded up to whole sites and rows, so the start is just under the target.
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $::env(TARGET_UTILIZATION)}]
set width [expr {ceil(sqrt($core_area * $::env(CORE_ASPECT)) / $site_width) * $site_width}]
set height [expr {ceil($width / $::env(CORE_ASPECT) / $row_height) * $row_height}]
set derived [format "derived core %.2f x %.2f um" $width $height]

# RELEASED OUTLINE
# A release keeps its footprint for the chip's floorplan. The outline is taken as given while the
# logic still fits it at the target utilization within 2 points.
if {[info exists ::env(CORE_OUTLINE)] && $::env(CORE_OUTLINE) ne ""} {
  lassign $::env(CORE_OUTLINE) width height
  set fill [expr {100.0 * ($cell_area + $macro_area) / $width / $height}]
  if {abs($fill - 100.0 * $::env(TARGET_UTILIZATION)) > 2.0} {
    error [format "core_size: the outline %s gives %.2f%% utilization, off the target by over 2 points" \
      $::env(CORE_OUTLINE) $fill]
  }
}
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

set report [open $::env(REPORTS_DIR)/core_size.txt w]
foreach line [list \
  [format "standard cells after scan insertion %.0f um2 (%d flops)" $cell_area $flops] \
  [format "macros %.0f um2" $macro_area] \
  [format "target utilization %.2f, aspect %.2f" $::env(TARGET_UTILIZATION) $::env(CORE_ASPECT)] \
  $derived \
  [format "core %.2f x %.2f um (%.0f um2)" $width $height [expr {$width * $height}]] \
  [format "expected utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $width / $height}]] \
  "CORE_AREA $::env(CORE_AREA)" \
  "DIE_AREA $::env(DIE_AREA)"] {
  puts $line
  puts $report $line
}
close $report
