# Every flop becomes its scan twin here, ahead of the power grid: scan_replace stops on IHP once the grid
# exists. The scan inputs stay open until the chains are stitched after global placement.
scan_replace

set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SCE]
  if {[$pin getNet] eq "NULL"} {
    $pin connect $scan_enable
    incr count
  }
}
puts "scan flops on scan_en: $count"
