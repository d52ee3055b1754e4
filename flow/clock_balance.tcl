set block [ord::get_db_block]
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
set skew_target 0.5
set max_stages 2

# EARLY LEAVES
# The tree builder balances gated branches against free ones only coarsely, and the clk_core register
# arrivals spread over about 0.75 ns. A leaf buffer whose earliest register is further than the target
# ahead of the latest gets delay buffers in front of its input, one stage for each 0.12 ns short.
# balance_scale is the ratio of the skew that extraction will read to the one read now.
proc balance_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} { return "" }
  return $value
}

set leaves {}
set latest 0.0
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in [list sg13g2_slgcp_1 sg13g2_lgcp_1 $sram_master]} continue
  set value [balance_arrival $pin]
  if {$value eq ""} continue
  set latest [expr {max($latest, $value)}]
  set iterm [sta::sta_to_db_pin $pin]
  set driver ""
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set name [$driver getName]
  if {![dict exists $leaves $name] || $value < [dict get $leaves $name]} { dict set leaves $name $value }
}

set stage_delay 0.12
set index 0
global_route -start_incremental
dict for {name earliest} $leaves {
  set short [expr {$::balance_scale * ($latest - $earliest) - $skew_target}]
  if {$short <= 0} continue
  set stages [expr {min($max_stages, int(ceil($short / ($::balance_scale * $stage_delay))))}]
  set leaf [$block findInst $name]
  set input [$leaf findITerm A]
  lassign [$leaf getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [$input getNet]
    set buffer [odb::dbInst_create $block $delay_master "clock_balance_$index"]
    set output [odb::dbNet_create $block "clock_balance_net_$index"]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $input disconnect
    $input connect $output
    incr index
  }
  puts [format "clock_balance: %s %.3f ns ahead of the latest, %d stages" $name [expr {$latest - $earliest}] $stages]
}
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
puts "clock_balance: $index delay buffers in front of early leaves"
