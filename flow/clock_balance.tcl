set block [ord::get_db_block]
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
set skew_target 0.5
set max_stages 4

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

# The gate that a clock pin hangs from, through buffers, or none for an ungated register
proc gate_above {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match *lgcp* $master]} { return [$driver getName] }
    if {![string match sg13g2_buf_* $master]} { return "" }
    set iterm [$driver findITerm A]
  }
  return ""
}

proc delay_stages {iterm stages prefix} {
  set block [ord::get_db_block]
  lassign [[$iterm getInst] getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $::delay_master "${prefix}_$::balance_index"]
    set output [odb::dbNet_create $block "${prefix}_net_$::balance_index"]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $iterm disconnect
    $iterm connect $output
    incr ::balance_index
  }
}

set leaves {}
set leaf_gate {}
set gate_range {}
set latest 0.0
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in [list sg13g2_slgcp_1 sg13g2_lgcp_1 $sram_master]} continue
  set value [balance_arrival $pin]
  if {$value eq ""} continue
  set latest [expr {max($latest, $value)}]
  set iterm [sta::sta_to_db_pin $pin]
  set gate [gate_above $iterm]
  if {$gate ne ""} {
    if {[dict exists $gate_range $gate]} {
      lassign [dict get $gate_range $gate] low high
      dict set gate_range $gate [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
    } else {
      dict set gate_range $gate [list $value $value]
    }
  }
  set driver ""
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set name [$driver getName]
  dict set leaf_gate $name $gate
  if {![dict exists $leaves $name] || $value < [dict get $leaves $name]} { dict set leaves $name $value }
}

set stage_delay 0.12
set ::balance_index 0
set ::delay_master $delay_master
global_route -start_incremental

# GATES
# A gate whose every register is early gets whole stages in front of its clock pin, as many as its
# latest register can take without passing the latest of the clock. Its leaves then need fewer.
set gate_shift {}
dict for {gate range} $gate_range {
  lassign $range low high
  set need [expr {$::balance_scale * ($latest - $low) - $skew_target}]
  set room [expr {$::balance_scale * ($latest - $high)}]
  set stages [expr {int(floor(min($need, $room) / ($::balance_scale * $stage_delay)))}]
  if {$stages <= 0} continue
  delay_stages [[$block findInst $gate] findITerm CLK] $stages clock_balance
  dict set gate_shift $gate [expr {$stages * $stage_delay}]
  puts [format "clock_balance: gate %s, registers %.3f to %.3f ns, %d stages" $gate $low $high $stages]
}

# LEAVES
dict for {name earliest} $leaves {
  set shift 0.0
  set gate [dict get $leaf_gate $name]
  if {$gate ne "" && [dict exists $gate_shift $gate]} { set shift [dict get $gate_shift $gate] }
  set short [expr {$::balance_scale * ($latest - $earliest - $shift) - $skew_target}]
  if {$short <= 0} continue
  set stages [expr {min($max_stages, int(ceil($short / ($::balance_scale * $stage_delay))))}]
  delay_stages [[$block findInst $name] findITerm A] $stages clock_balance
  puts [format "clock_balance: %s %.3f ns ahead of the latest, %d stages" $name [expr {$latest - $earliest - $shift}] $stages]
}
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
puts "clock_balance: $::balance_index delay buffers in front of early gates and leaves"

# SPREAD AFTER
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in [list sg13g2_slgcp_1 sg13g2_lgcp_1 $sram_master]} continue
  set value [balance_arrival $pin]
  if {$value ne ""} { lappend arrivals $value }
}
puts [format "clock_balance: clk_core registers from %.3f to %.3f ns after balancing" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
