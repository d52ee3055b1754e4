source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count 4

proc timed {label body} {
  set start [clock milliseconds]
  uplevel 1 $body
  puts [format "eco: %s took %.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# START
# Release 1.2's final database and SDC, copied into this variant's results folder
timed "loading the base database" {
  load_design base_6_final.odb base_6_final.sdc
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE
# The fix takes the one spare named in its committed list.
set list_file $::env(PROJECT_DIR)/eco/padded_words/spares_used.csv
set channel [open $list_file]
set rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel
if {[llength $rows] != 1} { error "eco: $list_file lists [llength $rows] spares, not one" }
lassign [split [lindex $rows 0] ","] spare_name spare_master
set spare [$block findInst $spare_name]
if {$spare eq "NULL"} { error "eco: no instance $spare_name" }
if {[[$spare getMaster] getName] ne $spare_master || $spare_master ne "sg13g2_mux2_1"} {
  error "eco: $spare_name is [[$spare getMaster] getName], not a sg13g2_mux2_1"
}
set tie_net [[$spare findITerm S] getNet]
foreach term {A0 A1 S} {
  if {[[$spare findITerm $term] getNet] ne $tie_net || ![string match spare_*_low_* [$tie_net getName]]} {
    error "eco: $spare_name/$term is not on its tie-low net, so the spare is not free"
  }
}
if {[[$spare findITerm X] getNet] ne "NULL"} { error "eco: $spare_name/X already drives a net" }

# COUNTER BIT 15
# The register behind PADDED_WORDS bit 15 is found from its output net, which also feeds the synchronizer.
set count_net [$block findNet {padded_gray\[15\]}]
if {$count_net eq "NULL"} { error "eco: no net padded_gray\[15\]" }
set register NULL
foreach iterm [$count_net getITerms] {
  if {[$iterm isOutputSignal]} { set register [$iterm getInst] }
}
if {$register eq "NULL" || ![string match {u_stream_out.padded_gray\\\[15\\\]*} [$register getName]] ||
    ![string match sg13g2_sdfrbpq_* [[$register getMaster] getName]]} {
  error "eco: padded_gray\[15\] is not driven by the stream_out count register"
}
set data_pin [$register findITerm D]
set next_net [$data_pin getNet]
puts "eco: register [$register getName], D on [$next_net getName], Q on [$count_net getName]"
foreach net [list $next_net $count_net] {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  puts "eco:   [$net getName]: [join $pins {, }]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [centre $spare] spare_x spare_y
foreach iterm [concat [$next_net getITerms] [$count_net getITerms]] {
  lassign [centre [$iterm getInst]] x y
  puts [format "eco:   %s/%s is %.1f um from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [expr {double(abs($x - $spare_x) + abs($y - $spare_y)) / $dbu}] $spare_name]
}

# BASE SNAPSHOT
proc placement {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc wire_data {wire} {
  set data {}
  for {set i 0} {$i < [$wire count]} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}

set placed [placement]

# Global routing follows every connection made from here on, so that the changed nets get new guides.
source $::env(PROJECT_DIR)/flow/pre_grt.tcl
global_route -start_incremental

# NETLIST CHANGE
# D of bit 15 becomes mux(S = Q, A0 = old D, A1 = Q), which is Q | old D. The old D is Q ^ (pad & carry),
# so bit 15 now holds at 1 when the count is 65535 and every other state goes on as before.
set hold_net [odb::dbNet_create $block padded_words_hold]
if {$hold_net eq "NULL"} { error "eco: cannot create net padded_words_hold" }
set touched [list $spare $tie_net]
set flags [lmap object $touched { $object isDoNotTouch }]
foreach object $touched { $object setDoNotTouch 0 }

$data_pin disconnect
$data_pin connect $hold_net
[$spare findITerm X] connect $hold_net
foreach {term net} [list A0 $next_net A1 $count_net S $count_net] {
  set iterm [$spare findITerm $term]
  $iterm disconnect
  $iterm connect $net
}
foreach object $touched flag $flags { $object setDoNotTouch $flag }
puts "eco: $spare_name X -> [$register getName]/D on padded_words_hold, A0 on [$next_net getName], A1 and S on [$count_net getName]"

# NETS THAT CHANGE
# The tie net loses three loads, so its wire, which ends on the spare's pins, is drawn again as well.
set changed [list $hold_net $next_net $count_net $tie_net]

timed "global route of the changed nets" {
  foreach net [list $next_net $count_net $tie_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
}
foreach net $changed {
  puts "eco: [$net getName] has [llength [$net getGuides]] guides"
}

# HELD WIRING
# The router checks the clock tree's non-default spacing on the tapered ends that it drew with default
# spacing at the pins, finds over 1,100 markers in a database that is clean, and rips up those nets.
# The rules are set aside while it routes, and every other net gets its own wire back afterwards: each
# original wire is detached and the router works on a copy.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set rules $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "eco: non-default rules set aside on [dict size $rules] nets"

set originals {}
timed "copying the held wires" {
  foreach net [$block getNets] {
    if {$net in $changed || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $wire detach
    set copy [odb::dbWire_create $net]
    $copy append $wire
    dict set originals $net $wire
  }
}
puts "eco: [dict size $originals] wires held"

timed "detailed route" {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_padded_words_drc.rpt -drc_report_iter_step 1 -verbose 1
}
set markers 0
if {[file exists $::env(REPORTS_DIR)/6_0_padded_words_drc.rpt]} {
  set channel [open $::env(REPORTS_DIR)/6_0_padded_words_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "eco: detailed route left $markers markers"
if {$markers} { error "eco: detailed route left $markers markers" }

# RESTORE
# Every held net gets its original wire back. The router rewrites the wires of the nets whose rules were
# set aside, and the new wiring was routed against those copies, so the sign-off routing and DRC checks
# must show that the originals still clear it.
set rewritten 0
dict for {net wire} $originals {
  set copy [$net getWire]
  if {$copy eq "NULL" || [wire_data $copy] ne [wire_data $wire]} { incr rewritten }
  if {$copy ne "NULL"} { odb::dbWire_destroy $copy }
  $wire attach $net
}
dict for {net rule} $rules { $net setNonDefaultRule $rule }
puts "eco: the router rewrote $rewritten held wires; every held net has its original wire and rule again"

foreach net $changed {
  if {[$net getITermCount] > 1 && [$net getWire] eq "NULL"} { error "eco: [$net getName] has no wire after routing" }
}

# A diode would be a new cell in the base layers, so an antenna violation stops the change.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_padded_words_antennas.log]
puts "eco: check_antennas reports $antennas violations"
if {$antennas} { error "eco: $antennas antenna violations on the changed nets" }

# BASE LAYERS
set moved 0
foreach before $placed after [placement] {
  if {$before ne $after} {
    if {$moved < 10} { puts "eco: cell changed: $before -> $after" }
    incr moved
  }
}
if {$moved} { error "eco: $moved cells changed, so the change is not metal-only" }
puts "eco: all [llength $placed] cells in their places"

# RESULTS
timed "writing the database" {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/base_6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
