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

  # CHECK
  set problems {}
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
    foreach pin [$inst getITerms] {
      set term [$pin getMTerm]
      if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} continue
      set net [$pin getNet]
      if {$net eq "NULL" || ![string match spare_* [$net getName]]} {
        lappend problems "$name/[$term getName] is no longer tied"
      }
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
  puts "spares: [dict size $expected] cells of [dict size $clusters] clusters present after $stage"
}} $::spare_stage
unset ::spare_stage
