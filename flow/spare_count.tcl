# The hook that sources this sets spare_stage to the stage just run. Run on its own as PRE_FINAL_REPORT_TCL,
# it follows fill. The check runs in a scope of its own, since the flow script goes on after the hook.
set ::spare_stage [expr {[info exists ::spare_stage] ? $::spare_stage : "fill"}]
apply {{stage} {
  set block [ord::get_db_block]

  # EXPECTED SPARES
  # The list is written by flow/spares.tcl after global placement. The ECO reruns the flow from fill in the
  # same results folder, so the list is still there for it.
  set list_file $::env(RESULTS_DIR)/spares.txt
  if {![file exists $list_file]} { error "spares: $list_file is missing, so the spares cannot be counted after $stage" }
  set expected {}
  set channel [open $list_file]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    if {[llength $line] != 4} { error "spares: line not understood in $list_file: $line" }
    lassign $line name master cluster
    dict set expected $name [list $master $cluster]
  }
  close $channel
  if {![dict size $expected]} { error "spares: $list_file lists no spare" }

  # USED SPARES
  # A fix commits the spares that it takes and names the list in SPARES_USED.
  source [file join [file dirname [info script]] .. scripts spares_used.tcl]
  if {[catch {read_spares_used} result]} { error "spares: $result" }
  lassign $result used_file used

  # CHECK
  # A listed spare keeps its master and cluster and has at least one input off the tie nets. Every other
  # spare keeps all its inputs tied.
  set problems {}
  dict for {name entry} $used {
    lassign $entry master cluster
    if {![dict exists $expected $name]} {
      lappend problems "$name is listed in $used_file but is not in $list_file"
    } elseif {[dict get $expected $name] ne $entry} {
      lappend problems "$name is listed in $used_file as $master of cluster $cluster, not [join [dict get $expected $name] { of cluster }]"
    }
  }
  set clusters {}
  dict for {name entry} $expected {
    lassign $entry master cluster
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is missing"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name is [[$inst getMaster] getName], not $master"
      continue
    }
    set untied {}
    foreach pin [$inst getITerms] {
      set term [$pin getMTerm]
      if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} continue
      set net [$pin getNet]
      if {$net eq "NULL" || ![string match spare_* [$net getName]]} { lappend untied [$term getName] }
    }
    if {[dict exists $used $name]} {
      if {![llength $untied]} { lappend problems "$name is listed in $used_file but none of its inputs has left the tie nets" }
    } else {
      foreach term $untied { lappend problems "$name/$term is no longer tied" }
    }
    dict set clusters $cluster 1
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![dict exists $expected $name]} { lappend problems "$name is not in $list_file" }
  }

  if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] { puts "spares: $problem" }
    error "spares: [llength $problems] problems after $stage"
  }
  set free [expr {[dict size $expected] - [dict size $used]}]
  set taken [expr {[dict size $used] ? " ([join [dict keys $used] {, }])" : ""}]
  puts "spares: [dict size $expected] cells of [dict size $clusters] clusters present after $stage, $free free and [dict size $used] used$taken"
}} $::spare_stage
unset ::spare_stage
