# LIMIT
# Manhattan distance from a register to the nearest spare of each kind, in um
set limit 230.0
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

source [file join [file dirname [info script]] .. register_clock.tcl]

# SPARES AND REGISTERS
set spares {}
set clusters {}
set registers {}
set untraced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_([0-9]+)_([a-z0-9]+)(?:_[0-9]+)?$} $name -> cluster kind]} {
    if {$kind ni $kinds} continue
    dict lappend spares $kind [centre $inst]
    dict set clusters $cluster $kind 1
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
if {![dict size $spares]} {
  puts "FAIL spare reach: no spare cell found in $::env(METRICS_ODB)"
  exit 1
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
puts "spare reach: $::env(METRICS_ODB), $count clusters, limit [format %.0f $limit] um"
puts [format "%-8s %10s %10s %10s" kind {*}$domains]
set worst {}
set misses {}
foreach kind $kinds {
  if {![dict exists $spares $kind]} {
    fail "no spare of kind $kind"
    continue
  }
  set points [dict get $spares $kind]
  set row [format %-8s $kind]
  foreach domain $domains {
    if {![dict exists $registers $domain]} {
      append row [format " %10s" -]
      continue
    }
    set farthest 0.0
    set farthest_name ""
    foreach register [dict get $registers $domain] {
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
    append row [format " %10.1f" $farthest]
    if {![dict exists $worst $domain] || $farthest > [lindex [dict get $worst $domain] 0]} {
      dict set worst $domain [list $farthest $kind $farthest_name]
    }
    if {$farthest > $limit} { lappend misses [format "%s: %s lies %.1f um from the nearest %s spare" $domain $farthest_name $farthest $kind] }
  }
  puts $row
}
foreach miss $misses { fail $miss }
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
puts "PASS spare reach"
