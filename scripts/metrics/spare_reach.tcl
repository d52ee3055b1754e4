# LIMIT
# Manhattan distance from a register to the nearest spare of each kind, in um: 225 from release 2.0 on,
# 230 for the databases of releases 1.2 and 1.3 (SPARE_REACH_LIMIT)
set limit [expr {[info exists ::env(SPARE_REACH_LIMIT)] ? double($::env(SPARE_REACH_LIMIT)) : 225.0}]
set kinds {nand2 nor2 inv a21oi o21ai mux2 xor2 buf2 flop}
set domains {clk_core clk_rd clk_ring}

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

if {![info exists ::env(METRICS_ODB)] || ![file exists $::env(METRICS_ODB)]} {
  puts "FAIL spare reach: no database (set METRICS_ODB to the final database)"
  exit 1
}
read_db $::env(METRICS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# USED SPARES
# SPARES_USED names the list that a fix commits of the spares that it takes. Unset or empty, none is taken.
source [file join [file dirname [info script]] .. spares_used.tcl]
if {[catch {read_spares_used} result]} {
  puts "FAIL spare reach: $result"
  exit 1
}
lassign $result used_file used

source [file join [file dirname [info script]] .. register_clock.tcl]

# SPARES AND REGISTERS
# A spare on the list of used spares still counts for its cluster, but not for the reach of its kind.
set spares {}
set all_spares {}
set taken {}
set clusters {}
set registers {}
set untraced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_([0-9]+)_([a-z0-9]+)(?:_[0-9]+)?$} $name -> cluster kind]} {
    set untied 0
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      set net [$pin getNet]
      if {$net eq "NULL" || ![string match spare_* [$net getName]]} { incr untied }
    }
    if {[dict exists $used $name]} {
      set master [[$inst getMaster] getName]
      if {$master ne [lindex [dict get $used $name] 0]} { fail "$name is $master, not [lindex [dict get $used $name] 0] as $used_file lists it" }
      if {!$untied} { fail "$name is listed in $used_file but none of its inputs has left the tie nets" }
    } elseif {$untied} {
      fail "$name is used (inputs not all tied) but is not on a list of used spares"
    }
    if {$kind ni $kinds} continue
    dict set clusters $cluster $kind 1
    dict lappend all_spares $kind [centre $inst]
    if {[dict exists $used $name]} {
      dict lappend taken $kind $name
    } else {
      dict lappend spares $kind [centre $inst]
    }
    continue
  }
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set domain [domain_of $inst]
  if {$domain eq ""} {
    if {[incr untraced] <= 5} { fail "clock of register $name not traced to a port" }
    continue
  }
  dict lappend registers $domain [list $name {*}[centre $inst]]
}
if {$untraced > 5} { fail "$untraced registers in all have no traced clock" }
if {![dict size $all_spares]} {
  puts "FAIL spare reach: no spare cell found in $::env(METRICS_ODB)"
  exit 1
}
foreach name [dict keys $used] {
  if {[$block findInst $name] eq "NULL"} { fail "$name is listed in $used_file but is not in the database" }
}

# CLUSTERS
# Clusters are numbered from 0, so a gap in the numbers is a lost cluster.
set count [expr {[tcl::mathfunc::max {*}[dict keys $clusters]] + 1}]
for {set cluster 0} {$cluster < $count} {incr cluster} {
  if {![dict exists $clusters $cluster]} {
    fail "spare cluster $cluster is missing"
    continue
  }
  set lacking {}
  foreach kind $kinds {
    if {![dict exists $clusters $cluster $kind]} { lappend lacking $kind }
  }
  if {[llength $lacking]} { fail "spare cluster $cluster has no [join $lacking {, }]" }
}

# REACH
proc farthest {points members} {
  set farthest 0.0
  set farthest_name ""
  foreach register $members {
    lassign $register name x y
    set nearest Inf
    foreach point $points {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_name $name
    }
  }
  return [list $farthest $farthest_name]
}

set taken_count [llength [concat {*}[dict values $taken]]]
puts "spare reach: $::env(METRICS_ODB), $count clusters, limit [format %.0f $limit] um, spares taken: $taken_count[expr {$taken_count ? " ($used_file)" : ""}]"
puts [format "%-8s %10s %10s %10s" kind {*}$domains]
set worst {}
set misses {}
set used_up {}
foreach kind $kinds {
  if {![dict exists $spares $kind]} {
    fail "no free spare of kind $kind"
    continue
  }
  set row [format %-8s $kind]
  foreach domain $domains {
    if {![dict exists $registers $domain]} {
      append row [format " %10s" -]
      continue
    }
    lassign [farthest [dict get $spares $kind] [dict get $registers $domain]] distance name
    append row [format " %10.1f" $distance]
    if {![dict exists $worst $domain] || $distance > [lindex [dict get $worst $domain] 0]} {
      dict set worst $domain [list $distance $kind $name]
    }
    if {$distance <= $limit} continue

    # A miss that the taken spares alone cause is listed apart and does not fail. One that stands with
    # them counted is an ordinary miss.
    if {[dict exists $taken $kind]} {
      set before [lindex [farthest [dict get $all_spares $kind] [dict get $registers $domain]] 0]
      if {$before <= $limit} {
        lappend used_up [format "%s %s %.1f um (%.1f um before), farthest register %s; %s taken by the fix" \
          $kind $domain $distance $before $name [join [dict get $taken $kind] {, }]]
        continue
      }
    }
    lappend misses [format "%s: %s lies %.1f um from the nearest %s spare" $domain $name $distance $kind]
  }
  puts $row
}
foreach miss $misses { fail $miss }
foreach miss $used_up { puts "MISS used up: $miss" }
foreach domain $domains {
  if {![dict exists $registers $domain]} {
    fail "no register on $domain"
    continue
  }
  lassign [dict get $worst $domain] distance kind name
  puts [format "%-8s %5d registers, farthest %.1f um from a %s spare: %s" $domain \
    [llength [dict get $registers $domain]] $distance $kind $name]
}

if {$failures} {
  puts "FAIL spare reach: $failures failed"
  exit 1
}
if {[llength $used_up]} {
  puts "PASS spare reach, used-up misses: [llength $used_up] (listed above)"
} else {
  puts "PASS spare reach"
}
