set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# What drives the net on a pin: an output pin, or the port for a net driven from outside.
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} { return [list port $port] }
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [list pin $pin] }
  }
  return {}
}

# Clock port and leaf clock net of a register, through clock gates and buffers.
proc clock_of {inst} {
  set pin [$inst findITerm CLK]
  set leaf [[$pin getNet] getName]
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [driver_of $pin] kind driver
    if {$kind eq "port"} { return [list [$driver getName] $leaf] }
    if {$kind ne "pin"} break
    set cell [$driver getInst]
    set pin [$cell findITerm CLK]
    if {$pin eq "NULL"} { set pin [$cell findITerm A] }
    if {$pin eq "NULL"} break
  }
  error "clock of [$inst getName] not traced to a port"
}

# A register that samples a foreign domain, a port or a constant, through buffers or directly, is a
# synchronizer's first stage.
proc first_stage {inst domain} {
  lassign [driver_of [$inst findITerm D]] kind driver
  while {$kind eq "pin" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lassign [driver_of [[$driver getInst] findITerm A]] kind driver
  }
  if {$kind ne "pin"} { return 1 }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master]} { return 1 }
  if {[string match sg13g2_sdf* $master]} {
    return [expr {[lindex [clock_of $source] 0] ne $domain}]
  }
  return 0
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order over bands of the given height, in database units.
proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign [lindex $item 1] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [lindex $item 0]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $entry 2] }
  return $ordered
}

# REGISTERS BY DOMAIN AND GATE
set members {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  dict lappend members [clock_of $inst] $inst
}
set groups {}
dict for {key insts} $members {
  lassign $key domain leaf
  dict set groups $domain $leaf $insts
}

# CHAIN ORDER
# Gate groups are visited in serpentine order of their centres, and each group's registers in serpentine
# order inside it, so that neighbours in a chain share a leaf branch.
set chains_of [dict create \
  clk_core [lrange {0 1 2 3 4 5 6 7} 0 [expr {$::env(SCAN_CHAINS_CORE) - 1}]] \
  clk_ring [lrange {8 9 10} 0 [expr {$::env(SCAN_CHAINS_RING) - 1}]] \
  clk_rd [lrange {11} 0 [expr {$::env(SCAN_CHAINS_READ) - 1}]]]
set band [expr {50 * $dbu}]
set chains {}
dict for {domain leaves} $groups {
  if {![dict exists $chains_of $domain]} { error "registers on $domain, which has no scan chain" }
  set centres {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [location $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend centres [list $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
  }
  set order {}
  foreach leaf [serpentine $centres [expr {4 * $band}]] {
    set members {}
    foreach inst [dict get $leaves $leaf] { lappend members [list $inst [location $inst]] }
    lappend order {*}[serpentine $members $band]
  }

  set indices [dict get $chains_of $domain]
  set total [llength $order]
  set start 0
  for {set k 0} {$k < [llength $indices]} {incr k} {
    set end [expr {($k + 1) * $total / [llength $indices]}]
    set chain [lrange $order $start [expr {$end - 1}]]
    set start $end

    # A synchronizer's first stage never ends a chain.
    for {set tail [expr {[llength $chain] - 1}]} {$tail > 0} {incr tail -1} {
      if {![first_stage [lindex $chain $tail] $domain]} break
    }
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
    dict set chains [lindex $indices $k] [list $domain $chain]
  }
}

# STITCHING
# Scan ports reach the chains through buffers of their own, placed at the pins.
set buffer [[ord::get_db] findMaster sg13g2_buf_2]
set core_lly [[$block getCoreArea] yMin]
proc output_net {inst block} {
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  return [$pin getNet]
}
proc port_buffer {block master name port y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [[$port getBBox] xMin] $y
  $inst setPlacementStatus PLACED
  return $inst
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] domain chain

  set port [$block findBTerm "scan_in\[$index\]"]
  set head [port_buffer $block $buffer "scan_in_buffer_$index" $port $core_lly]
  [$head findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$head findITerm X] connect $net

  foreach inst $chain {
    set pin [$inst findITerm SCD]
    $pin disconnect
    $pin connect $net
    set net [output_net $inst $block]
  }

  # The RTL ties scan_out low. The tie cell gives way to the chain's last register.
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  foreach pin [$port_net getITerms] {
    if {![$pin isOutputSignal]} continue
    set tie [$pin getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
    }
    $pin disconnect
    odb::dbInst_destroy $tie
  }
  set tail [port_buffer $block $buffer "scan_out_buffer_$index" $port $core_lly]
  [$tail findITerm A] connect $net
  [$tail findITerm X] connect $port_net

  puts $report [format "chain %2d %-8s %4d registers  head %s  tail %s" $index $domain [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

# TEST MODE
# The flow's placement step buffers no input under case analysis, so test_mode gets its buffer here.
set port [$block findBTerm test_mode]
set loads [[$port getNet] getITerms]
set inst [port_buffer $block $buffer test_mode_buffer $port $core_lly]
set net [odb::dbNet_create $block test_mode_buffered]
foreach pin $loads {
  $pin disconnect
  $pin connect $net
}
[$inst findITerm A] connect [$port getNet]
[$inst findITerm X] connect $net

global_connect
puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]
