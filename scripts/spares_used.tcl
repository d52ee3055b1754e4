# The list of spares that a fix takes, named by SPARES_USED. Returns the file and a dict of instance to
# {cell cluster}, both empty when SPARES_USED is unset or empty. A relative path is taken from PROJECT_DIR,
# since the flow runs in its own folder.
proc read_spares_used {} {
  if {![info exists ::env(SPARES_USED)] || $::env(SPARES_USED) eq ""} { return [list "" {}] }
  set used_file $::env(SPARES_USED)
  if {[file pathtype $used_file] eq "relative" && [info exists ::env(PROJECT_DIR)]} {
    set used_file [file join $::env(PROJECT_DIR) $used_file]
  }
  if {![file readable $used_file]} { error "the list of used spares $used_file is missing" }
  set channel [open $used_file]
  set lines [split [string map {\r {}} [read $channel]] "\n"]
  close $channel

  set used {}
  set header 0
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {!$header} {
      if {$line ne "instance,cell,cluster,use"} { error "$used_file does not start with instance,cell,cluster,use" }
      set header 1
      continue
    }
    set fields [split $line ,]
    lassign $fields name master cluster use
    if {[llength $fields] != 4 || [string first \" $line] >= 0 || [string trim $use] eq "" || $master eq ""
        || ![regexp {^spare_([0-9]+)_[a-z0-9_]+$} $name -> number] || $number ne $cluster} {
      error "line not understood in $used_file: $line"
    }
    if {[dict exists $used $name]} { error "$name is listed twice in $used_file" }
    dict set used $name [list $master $cluster]
  }
  if {![dict size $used]} { error "$used_file lists no spare" }
  return [list $used_file $used]
}
