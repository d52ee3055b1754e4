# Usage: PLACED_ODB=... CHECK_SDC=... REPORT_DIR=... openroad -exit scripts/check_placed.tcl
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_libs/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set mode [file rootname [file tail $::env(CHECK_SDC)]]
file mkdir $::env(REPORT_DIR)

# CONSTRAINTS
# Every warning while the constraints are read counts, a name that matches nothing first of all.
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set messages [string trim [sta::redirect_string_end]]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} { fail "$mode constraints: $line" }
}

set report $::env(REPORT_DIR)/$mode.check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops > $report
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel

# OpenSTA lists an endpoint that only an unclocked input reaches, such as a reset pin into a synchronizer,
# although a set_max_delay bounds it. Such an endpoint counts as constrained when that bound holds a path.
# Spare flip-flops have their clock pin tied low, so they are the only registers that may be unclocked.
set heading ""
set unconstrained {}
set unclocked {}
set spare_clocks 0
foreach line $lines {
  if {[regexp {^Warning: (.*)} $line -> heading]} {
    if {[regexp {([0-9]+) unclocked register/latch pin} $heading -> unclocked_count]} continue
    if {![string match "*unconstrained endpoints*" $heading]} { fail "$mode: $heading (see $report)" }
  } elseif {[string match "*unclocked register/latch pin*" $heading] && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {[string match spare_*/CLK $pin]} {
      incr spare_clocks
    } else {
      lappend unclocked $pin
    }
  } elseif {[string match "*unconstrained endpoints*" $heading] && [llength $unconstrained] < 20 &&
            [regexp {^\s+(\S+)$} $line -> pin]} {
    set bounded 0
    set object [get_pins -quiet $pin]
    if {$object eq ""} { set object [get_ports -quiet $pin] }
    if {$object ne "" && ![catch {find_timing_paths -to $object -path_delay max -group_path_count 1} paths]} {
      foreach path $paths {
        if {![$path is_unconstrained]} { set bounded 1 }
      }
    }
    if {!$bounded} { lappend unconstrained $pin }
  }
}
if {[llength $unconstrained]} {
  fail "$mode: [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}
if {[info exists unclocked_count] && $unclocked_count != $spare_clocks + [llength $unclocked]} {
  fail "$mode: $unclocked_count unclocked register pins reported, [expr {$spare_clocks + [llength $unclocked]}] listed (see $report)"
}
if {[llength $unclocked]} {
  fail "$mode: [llength $unclocked] unclocked register pins, such as [lrange $unclocked 0 4]"
}
puts "$mode: $spare_clocks spare flip-flops unclocked"

# PLACEMENT
if {[catch {check_placement -verbose -report_file_name $::env(REPORT_DIR)/check_placement.rpt} message]} {
  fail "check_placement: $message"
}

# MACROS
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} { fail "no macro found" }

# SUPPLIES
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [$pin getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[[$pin getMTerm] getName] has no supply net"
    } elseif {[$net getSigType] ne $type} {
      fail "[$inst getName]/[[$pin getMTerm] getName] is on [$net getName], not a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORT_DIR)/$net.grid.rpt} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "check_placed $mode: [llength $failures] failures"
  exit 1
}
puts "check_placed $mode: pass"
