# REPORTS
proc report_figures {label stage} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_eco_$stage.rpt
  puts [format "eco: %s: setup %.3f ns (%d ends), hold %.3f ns (%d ends), slew %d, capacitance %d, fanout %d" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# PARASITICS
# OpenRCX rewrites the wires of every net that it extracts. It drops the router's minimum-area patches
# and joins each net's paths into one tree, which the detailed router then reads back as non-orthogonal
# wires at the off-grid SRAM and port pins (DRT-1010). A routed database is therefore extracted in a
# session of its own, as sign-off does it: the kit's rules, with its cut resistances on the technology
# layers. Sign-off scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one through
# the SPEF's C_UNIT, so each corner gets its own copy.
proc extract_routed {odb name {fill 0}} {
  set spef $::env(RESULTS_DIR)/$name.spef
  set script $::env(OBJECTS_DIR)/$name.extraction.tcl
  set channel [open $script w]
  puts $channel [string map [list @odb@ $odb @rules@ $::env(RCX_RULES) @spef@ $spef @fill@ $fill] {
read_db @odb@
foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# OpenRCX does not see fill shapes. Here they become wires of a grounded net, which it does see.
if {@fill@} {
  set block [ord::get_db_block]
  set ground [odb::dbNet_create $block FILL_GROUND]
  $ground setSpecial
  $ground setSigType GROUND
  set wire [odb::dbSWire_create $ground ROUTED]
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
  }
}

extract_parasitics -ext_model_file @rules@
write_spef @spef@
}]
  close $channel
  exec $::env(OPENROAD_EXE) -no_splash -no_init -exit $script > $::env(LOG_DIR)/$name.extraction.log 2>@1

  set channel [open $spef]
  set nominal [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set channel [open $::env(RESULTS_DIR)/$name.$corner.spef w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT .*$} $nominal "*C_UNIT $scale PF"]
    close $channel
  }
}

proc read_corners {name} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.$corner.spef
  }
}

# CHANGED NETS
# A net is routed again when it is new, when its connections changed, or when one of its cells is new,
# moved or resized, since the router must reach those pins afresh. The wires of every other net stay.
proc net_connections {net} {
  set terms {}
  foreach iterm [$net getITerms] { lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
  return [lsort $terms]
}

proc inst_state {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc layout_state {} {
  set block [ord::get_db_block]
  set placed [dict create]
  foreach inst [$block getInsts] { dict set placed [$inst getName] [inst_state $inst] }
  set connected [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set connected [$net getName] [net_connections $net] }
  }
  return [list $placed $connected]
}

proc changed_nets {state} {
  lassign $state placed connected
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [inst_state $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connected $name] || [dict get $connected $name] ne [net_connections $net]} {
      dict set changed $name $net
    }
  }
  return $changed
}

# The global route of a routed database routes only the nets that have no wire, and keeps the others'
# routes as they were. A changed net must therefore lose its wire first. On route-15 a closing round gave
# the clk_core root a twin across a row of SRAMs; with its wire still on, the global route kept the old
# route, which did not reach the twin, and the detailed router went straight over the SRAM's Metal5
# straps and left 16 shorts to the supplies.
proc unroute {changed} {
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

proc route_changed {state round} {
  set block [ord::get_db_block]
  set changed [changed_nets $state]
  unroute $changed
  puts "eco: round $round, [dict size $changed] of [llength [$block getNets]] nets to route again"
  global_route -end_incremental

  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_${round}_drc.rpt -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_${round}_drc.rpt -verbose 1
  }
  # A round that leaves routing violations stops the flow here, rather than at sign-off.
  set channel [open $::env(REPORTS_DIR)/5_eco_${round}_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  if {$violations} { error "eco: round $round leaves $violations routing violations (5_eco_${round}_drc.rpt)" }
}

# SLOW CLOCK PINS
proc slow_clock_pins {list} {
  set block [ord::get_db_block]
  set pins {}
  set channel [open $list]
  while {[gets $channel line] >= 0} {
    lassign [split $line " "] net_name inst_name term_name slew
    set master [[[$block findInst $inst_name] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { lappend pins "$inst_name/$term_name $slew ps" }
  }
  close $channel
  return $pins
}


# REPAIR
# The repair buffers a net before it has wire, so a sg13g2_buf_1 or buf_2 looks strong enough, and once
# routed across the array it drove 0.2 pF at 1.1 ns of slew. On the first layout of release 2.2 each round
# then split the same long fanout net again, and setup went from -0.15 to -0.66 and -0.93 ns in three
# rounds. Design and setup repair take sg13g2_buf_4 and up, and no delay cell, which they pick as a
# buffer once the small buffers are barred. Hold repair keeps every cell.
proc repair_round {} {
  set weak {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set_dont_use $weak
  set kept [resize_around {repair_design -slew_margin 10 -cap_margin 10}]
  lappend kept {*}[resize_around {repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose}]
  unset_dont_use $weak
  lappend kept {*}[resize_around {repair_timing -hold -hold_margin 0.05 -verbose}]
  foreach object $kept { $object setDoNotTouch 0 }
}

# Inside the incremental global route the resizer builds the tree of each net that it changes from the
# net's global route. On the second layout of release 2.2 one net's route came back cut (RSZ-0074) in every
# session, which ends the command. In the closing rounds eleven nets did so in turn while the global route
# still kept routes that no longer reached their moved pins, which the rounds now route afresh (see
# unroute). The net and its cells are then kept out of that repair, which runs again, for up to 40 nets.
# Returns the nets and cells that it marked, for the caller to release after the round.
proc resize_around {command} {
  set block [ord::get_db_block]
  set kept {}
  set nets {}
  while {1} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $command} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']+' and net '([^']+)'} $output -> name]
        || $name in $nets || [llength $nets] >= 40} {
      error $message
    }
    lappend nets $name
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
    if {$net eq "NULL"} { error "eco: net $name of RSZ-0074 not found" }
    foreach object [concat [list $net] [lmap iterm [$net getITerms] { $iterm getInst }]] {
      if {![$object isDoNotTouch]} {
        $object setDoNotTouch 1
        lappend kept $object
      }
    }
    puts "eco: [lindex $command 0] left net $name and its cells alone after RSZ-0074, and runs again"
  }
  return $kept
}


# CLOCK TWINS
# A twin of a net's driving buffer, on the same input net and placed at the centre of the loads that it
# takes over. Where the input net already drives 8 loads, the twin hangs one level higher, on the input of
# the driver's parent. It saves that stage, which the longer wire to it partly takes back, so those loads
# move a little earlier rather than later.
proc twin_buffer {net driver far reason} {
  global splits
  set block [ord::get_db_block]
  set leaf [$driver getInst]
  set input [[$leaf findITerm A] getNet]
  if {$input eq "NULL"} { return "" }
  set siblings 0
  foreach iterm [$input getITerms] {
    if {[$iterm isInputSignal]} { incr siblings }
  }
  if {$siblings >= 8} {
    set parent ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} { set parent [$iterm getInst] }
    }
    if {$parent eq "" || ![string match sg13g2_buf_* [[$parent getMaster] getName]]} { return "" }
    set input [[$parent findITerm A] getNet]
    if {$input eq "NULL"} { return "" }
    set siblings 0
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal]} { incr siblings }
    }
    if {$siblings >= 8} {
      puts "clock_split: [$net getName] has loads $reason, but the nets above it already drive 8 loads"
      return ""
    }
  }
  set xs [lmap item $far { lindex $item 1 }]
  set ys [lmap item $far { lindex $item 2 }]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "clock_split_$splits"]
  set output [odb::dbNet_create $block "clock_split_net_$splits"]
  $output setSigType CLOCK
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  foreach item $far {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $output
  }
  puts "clock_split: [$net getName], [llength $far] loads $reason moved to [$buffer getName]"
  incr splits
  return $buffer
}

proc net_ends {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return [list $driver $loads]
}
