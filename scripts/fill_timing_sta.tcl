# One corner per session, with the Liberty views that flow/views.tcl reads for it
set corner $::env(STA_CORNER)
set views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  puts "FAIL fill timing: unknown corner $corner"
  exit 1
}
lassign [dict get $views $corner] cell_view sram_view
define_corners $corner
read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib
read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_view.lib
read_db $::env(STA_ODB)

# The parasitics are read again after the constraints, because a set_load is timed wrongly until then.
read_spef $::env(STA_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STA_SDC)
read_spef $::env(STA_SPEF)

set channel [open $::env(STA_OUT).partial w]
proc figure {name value} {
  puts $::channel "$name $value"
  puts "figure $name $value"
}

# SLACK
foreach check {max min} label {setup hold} {
  set paths [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "FAIL fill timing: no $label path"
    exit 1
  }

  # Path ends are freed by the next search, so the endpoint is named first.
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  set worst [sta::worst_slack_cmd $check]
  if {![string is double -strict $worst]} {
    puts "FAIL fill timing: no $label slack"
    exit 1
  }
  figure ${label}_wns [format %.4f [expr {1e9 * $worst}]]
  figure ${label}_tns [format %.4f [expr {1e9 * [sta::total_negative_slack_cmd $check]}]]
  figure ${label}_violating [sta::endpoint_violation_count $check]
  figure ${label}_endpoint $endpoint
}

# DESIGN RULES
figure slew_violations [sta::max_slew_violation_count]
figure capacitance_violations [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators

# UNCONSTRAINED ENDPOINTS
# check_setup prints nothing when every endpoint is constrained.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set text [sta::redirect_string_end]
puts $text
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> count]} {
  figure unconstrained $count
} elseif {[string trim $text] eq ""} {
  figure unconstrained 0
} else {
  puts "FAIL fill timing: check_setup output not understood"
  exit 1
}

# CLOCK NETS
# The nets that carry a clock in these constraints, and those that the database marks CLOCK
if {[info exists ::env(STA_CLOCK_NETS)] && $::env(STA_CLOCK_NETS) ne ""} {
  set traced [lsort [lmap net [sta::find_all_clk_nets] { $net getName }]]
  set marked {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend marked [$net getName] }
  }
  set marked [lsort $marked]
  set clock_channel [open $::env(STA_CLOCK_NETS) w]
  puts $clock_channel [join $traced "\n"]
  close $clock_channel
  figure clock_nets_traced [llength $traced]
  figure clock_nets_marked [llength $marked]
  figure clock_nets_traced_only [llength [lmap net $traced { expr {$net in $marked ? [continue] : $net} }]]
  figure clock_nets_marked_only [llength [lmap net $marked { expr {$net in $traced ? [continue] : $net} }]]
}
close $channel
file rename -force $::env(STA_OUT).partial $::env(STA_OUT)
puts "fill timing: session done"
