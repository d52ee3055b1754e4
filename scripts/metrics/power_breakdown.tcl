set root [file normalize [file join [file dirname [info script]] .. ..]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc stop {text} {
  puts "FAIL power breakdown: $text"
  exit 1
}

# LIMITS
set sum_tolerance_pct 1.0
set coverage_pct 95.0
set gate_masters {^sg13g2_s?lgcp_}

# INPUTS
set odb [setting METRICS_ODB]
set spef [setting METRICS_SPEF]
set saif [setting METRICS_SAIF]
set scope [setting METRICS_SAIF_SCOPE dut]
set sdc [setting METRICS_SDC $root/constraints/func.sdc]
foreach {label path} [list database $odb parasitics $spef activity $saif constraints $sdc] {
  if {$path eq "" || ![file readable $path]} { stop "no readable $label file '$path'" }
}
set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib]
foreach path $libraries {
  if {![file readable $path]} { stop "no Liberty file $path" }
}

# DESIGN
read_db $odb
foreach path $libraries { read_liberty $path }
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# ACTIVITY
# The reader stops on a broken SAIF, but one written for another scope or netlist reads cleanly and
# annotates nothing, so the coverage is checked as well.
if {[catch {read_saif -scope $scope $saif} status] || $status != 1} {
  stop "$saif could not be read ($status)"
}
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated 0
regexp -line {^saif\s+(\d+)} $annotation -> annotated
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
if {$annotated + $unannotated == 0} { stop "the activity annotation report was not read" }
set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
if {$coverage < $coverage_pct} {
  stop [format "only %.1f%% of the pins have activity from %s" $coverage $saif]
}

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# CELL CLASSES
proc unit_of {name} {
  set parts [split [string map {\\ ""} $name] .]
  if {[llength $parts] < 2} { return top }
  if {[lindex $parts 0] eq "u_core"} { return [join [lrange $parts 0 1] .] }
  return [lindex $parts 0]
}

set function {}
proc function_of {master} {
  global function
  set name [$master getName]
  if {![dict exists $function $name]} {
    set cell [get_lib_cells -quiet */$name]
    set kind other
    if {[$master isBlock]} {
      set kind macro
    } elseif {[regexp $::gate_masters $name]} {
      set kind gate
    } elseif {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
      set kind buffer
    }
    dict set function $name $kind
  }
  return [dict get $function $name]
}

set registers {}
set register_count {}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  dict set clock_pins "[[$term getInst] getName]/[[$term getMTerm] getName]" 1
}
# Spare flip-flops have their clock pin tied low and stay out of the trees.
set spare_registers {}
foreach cell [all_registers] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  if {[string match spare_* [$inst getName]]} {
    dict set spare_registers [$inst getName] 1
    continue
  }
  dict set registers [$inst getName] 1
}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { dict incr register_count [get_name $clock] }
  }
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return [$term getNet] }
  }
  return NULL
}

proc loads {net} {
  set result {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend result $term }
  }
  return $result
}

# CLOCK TREES
# Every cell reached from a clock port through buffers and gates is a tree cell. A buffer keeps the
# domain of its port, whether a gate lies above it, and the kinds of sink below it.
set tree {}
set children {}
set sinks {}
set direct {}
set domain_of {}
set gated_register {}
set macro_domain {}
set seen_nets {}
set strays {}
foreach clock [all_clocks] {
  set domain [get_name $clock]
  foreach source [get_property $clock sources] {
    set term [$block findBTerm [get_name $source]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { stop "clock $domain has no net at its port" }
    set stack [list [list [$term getNet] "" 0]]
    while {[llength $stack]} {
      set stack [lassign $stack item]
      lassign $item net parent gated
      set net_name [$net getName]
      if {[dict exists $seen_nets $net_name]} { stop "clock net $net_name is reached twice" }
      dict set seen_nets $net_name $domain
      foreach term [loads $net] {
        set inst [$term getInst]
        set name [$inst getName]
        set kind [function_of [$inst getMaster]]
        if {$parent ne ""} { dict lappend children $parent $name }
        if {$kind eq "macro"} {
          dict set macro_domain $name $domain
          dict set sinks $name {sram}
          set class sram
        } elseif {[dict exists $registers $name]} {
          if {![dict exists $clock_pins "$name/[[$term getMTerm] getName]"]} {
            stop "clock net $net_name reaches register $name on a pin that is not its clock"
          }
          dict set domain_of $name $domain
          dict set gated_register $name $gated
          set class register
        } elseif {$kind eq "gate" && [[$term getMTerm] getName] eq "CLK"} {
          set class gate
          lappend stack [list [output_net $inst] $name 1]
        } elseif {$kind eq "buffer"} {
          set out [output_net $inst]
          if {$out eq "NULL" || [llength [loads $out]] + [llength [$out getBTerms]] == 0} {
            set class dummy
          } else {
            set class buffer
            lappend stack [list $out $name $gated]
          }
        } elseif {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
          continue
        } else {
          lappend strays "$name ([[$inst getMaster] getName]) on $net_name"
          continue
        }
        if {$parent ne "" && $class in {register dummy}} { dict lappend direct $parent $class }
        if {$class ni {register sram}} {
          dict set tree $name [list $class $domain $gated]
          dict set domain_of $name $domain
        }
      }
    }
  }
}

# TREE CHECKS
if {[llength $strays]} { stop "clock reaches cells that are neither tree cells nor sinks: [lrange $strays 0 4]" }
set unreached {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $seen_nets [$net getName]]} { lappend unreached [$net getName] }
}
if {[llength $unreached]} { stop "[llength $unreached] clock nets are not reached from a clock port: [lrange $unreached 0 4]" }
dict for {name -} $registers {
  if {![dict exists $domain_of $name]} { stop "register $name is not reached from a clock port" }
}
foreach inst [$block getInsts] {
  if {[function_of [$inst getMaster]] eq "gate" && ![dict exists $tree [$inst getName]]} {
    stop "clock gate [$inst getName] is not on a clock tree"
  }
}
set traced {}
dict for {name domain} $domain_of {
  if {[dict exists $registers $name]} { dict incr traced $domain }
}
dict for {domain count} $register_count {
  if {![dict exists $traced $domain] || [dict get $traced $domain] != $count} {
    stop "$domain has $count registers in timing and [expr {[dict exists $traced $domain] ? [dict get $traced $domain] : 0}] by tracing"
  }
}

# SINKS BELOW EACH BUFFER
proc sink_kinds {name} {
  global sinks children registers tree
  if {[dict exists $sinks $name]} { return [dict get $sinks $name] }
  set kinds {}
  if {[dict exists $registers $name]} {
    set kinds register
  } elseif {[dict exists $tree $name] && [lindex [dict get $tree $name] 0] eq "gate"} {
    set kinds gate
  } elseif {[dict exists $children $name]} {
    foreach child [dict get $children $name] {
      foreach kind [sink_kinds $child] {
        if {$kind ni $kinds} { lappend kinds $kind }
      }
    }
  }
  dict set sinks $name $kinds
  return $kinds
}

set part_of {}
dict for {name entry} $tree {
  lassign $entry class domain gated
  set drives_registers [expr {[dict exists $direct $name] && "register" in [dict get $direct $name]}]
  if {$class eq "gate"} {
    set part "clock gates"
  } elseif {$class eq "dummy"} {
    set part "dummy loads"
  } elseif {[string match delaybuf_* $name]} {
    set part "delay buffers for balance"
  } elseif {$gated} {
    set part [expr {$drives_registers ? "gated leaf buffers" : "gated branch buffers"}]
  } else {
    set kinds [lsort [sink_kinds $name]]
    if {$kinds eq "sram"} {
      set part "SRAM branch"
    } elseif {$drives_registers} {
      set part "ungated leaf buffers"
    } elseif {$kinds eq "register"} {
      set part "ungated branch buffers"
    } elseif {$kinds eq "gate"} {
      set part "distribution to gates only"
    } else {
      set part "trunk and shared distribution"
    }
  }
  dict set part_of $name [list $domain $part]
}

# COMBINATIONAL OWNERS
# A combinational cell belongs to the unit and domain that most of its loads belong to, followed
# forward through other combinational cells to registers, gates, macros and ports.
interp recursionlimit {} 20000
set owner {}
proc owner_of {inst} {
  global owner registers tree domain_of macro_domain gated_register
  set name [$inst getName]
  if {[dict exists $owner $name]} { return [dict get $owner $name] }
  dict set owner $name "unloaded none"
  set votes {}
  set net [output_net $inst]
  if {$net ne "NULL"} {
    foreach term [$net getBTerms] { dict incr votes "ports none" }
    foreach term [loads $net] {
      set load [$term getInst]
      set load_name [$load getName]
      if {[dict exists $registers $load_name]} {
        dict incr votes "[unit_of $load_name] [dict get $domain_of $load_name]"
      } elseif {[dict exists $macro_domain $load_name]} {
        dict incr votes "[unit_of $load_name] [dict get $macro_domain $load_name]"
      } elseif {[dict exists $tree $load_name]} {
        dict incr votes "[unit_of $load_name] [dict get $domain_of $load_name]"
      } elseif {[[$load getMaster] getType] eq "CORE"} {
        dict incr votes [owner_of $load]
      }
    }
  }
  set best "unloaded none"
  set most 0
  dict for {key count} $votes {
    if {$key ne "unloaded none" && $count > $most} {
      set best $key
      set most $count
    }
  }
  dict set owner $name $best
  return $best
}

# POWER
proc add {table key values} {
  upvar 1 $table sums
  if {![dict exists $sums $key]} { dict set sums $key {0 0.0 0.0 0.0 0.0} }
  lassign [dict get $sums $key] count internal switching leakage total
  lassign $values a b c d
  dict set sums $key [list [incr count] [expr {$internal + $a}] [expr {$switching + $b}] \
                           [expr {$leakage + $c}] [expr {$total + $d}]]
}

set domains {}
set instance_power {}
set register_units {}
set logic_units {}
set parts_sum {}
set active_gates {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$inst getName]
  set power [lrange [sta::instance_power $cell $scene] 0 3]
  dict set instance_power $name $power
  if {[dict exists $part_of $name]} {
    lassign [dict get $part_of $name] domain part
    if {$part eq "clock gates"} {
      set pin [get_pins -of_objects $cell -filter "direction == output"]
      dict incr active_gates $domain 0
      if {[lindex [get_property $pin activity] 0] > 0} { dict incr active_gates $domain }
    }
  } elseif {[dict exists $registers $name]} {
    set domain [dict get $domain_of $name]
    set state [expr {[dict get $gated_register $name] ? "gated" : "ungated"}]
    set part "registers, $state"
    add register_units "[unit_of $name] $domain $state" $power
  } elseif {[$master getType] ne "CORE"} {
    set domain none
    set part "fill and antenna cells"
  } elseif {[string match spare_* $name]} {
    set domain none
    set part "spare cells"
  } else {
    lassign [owner_of $inst] unit domain
    set part combinational
    add logic_units "$unit $domain" $power
  }
  add domains [list $domain $part] $power
  add parts_sum all $power
}

set design [sta::design_power $scene]
set cells_total {}
foreach index {0 1 2 3} {
  lappend cells_total [expr {[lindex $design $index] - [lindex $design [expr {16 + $index}]] - [lindex $design [expr {20 + $index}]]}]
}

# TABLES
proc milliwatts {watts} {
  return [format %9.3f [expr {abs($watts) < 5e-7 ? 0.0 : 1e3 * $watts}]]
}

proc row {label values} {
  set count [lindex $values 0]
  puts [format "%-52s %6s %s" $label $count [join [lmap value [lrange $values 1 end] {milliwatts $value}]]]
}

proc header {title} {
  puts ""
  puts $title
  puts [format "%-52s %6s %9s %9s %9s %9s" part cells internal switching leakage total]
}

proc sum_of {table {pattern *}} {
  set result {0 0.0 0.0 0.0 0.0}
  dict for {key values} $table {
    if {![string match $pattern $key]} continue
    set next {}
    foreach a $result b $values { lappend next [expr {$a + $b}] }
    set result $next
  }
  return $result
}

puts [format "power breakdown: %s, %s, typical corner, %.1f%% of pins annotated (%d of %d)" \
        [file tail $odb] [file tail $saif] $coverage $annotated [expr {$annotated + $unannotated}]]

set part_order {"trunk and shared distribution" "distribution to gates only" "SRAM branch" "clock gates"
  "delay buffers for balance" "gated branch buffers" "gated leaf buffers" "ungated branch buffers"
  "ungated leaf buffers" "dummy loads" "registers, gated" "registers, ungated" combinational "spare cells"
  "fill and antenna cells"}
header "BY CLOCK DOMAIN (mW)"
foreach domain [concat [lsort [dict keys $register_count]] none] {
  foreach part $part_order {
    if {[dict exists $domains [list $domain $part]]} { row "$domain $part" [dict get $domains [list $domain $part]] }
  }
  row "$domain total" [sum_of $domains [list $domain *]]
  puts ""
}
row "sum of parts" [dict get $parts_sum all]
row "design total, standard cells" [list "" {*}$cells_total]
dict for {domain count} $active_gates {
  puts "$domain clock gates with output activity: $count of [lindex [dict get $domains [list $domain "clock gates"]] 0]"
}

header "REGISTERS BY UNIT (mW)"
foreach key [lsort -dictionary [dict keys $register_units]] {
  row $key [dict get $register_units $key]
}
row "registers" [sum_of $register_units]

header "COMBINATIONAL LOGIC BY UNIT (mW)"
foreach key [lsort -dictionary [dict keys $logic_units]] {
  row $key [dict get $logic_units $key]
}
row "combinational" [sum_of $logic_units]

# LARGEST CONTRIBUTORS
# A gate's subtree is the gate, every buffer and gate below it and the registers that it clocks, and only
# gates under no other gate are listed. The list of twenty mixes parts that do not overlap: gate
# subtrees, ungated registers and combinational logic by unit, and each domain's ungated tree. Nets are
# listed apart, by the switching power charged at their driver, and overlap the combinational logic.
proc subtree {name} {
  global children
  set result [list $name]
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] { lappend result {*}[subtree $child] }
  }
  return $result
}

set contributors {}
set subtrees {}
dict for {name entry} $tree {
  lassign $entry class domain gated
  if {$class ne "gate" || $gated} continue
  set sum {0 0.0 0.0 0.0 0.0}
  set flops 0
  foreach member [subtree $name] {
    if {![dict exists $instance_power $member]} continue
    if {[dict exists $registers $member]} { incr flops }
    set next [list [expr {[lindex $sum 0] + 1}]]
    foreach a [lrange $sum 1 end] b [dict get $instance_power $member] { lappend next [expr {$a + $b}] }
    set sum $next
  }
  lappend contributors [list "gate subtree $name ($flops registers)" $sum]
  lappend subtrees [list "$name ($domain, $flops registers)" $sum]
}
dict for {key values} $register_units {
  if {[lindex $key 2] eq "ungated"} { lappend contributors [list "ungated registers [lindex $key 0] ([lindex $key 1])" $values] }
}
dict for {key values} $logic_units {
  lappend contributors [list "combinational [lindex $key 0] ([lindex $key 1])" $values]
}
dict for {key values} $domains {
  lassign $key domain part
  if {$part in {"trunk and shared distribution" "distribution to gates only" "delay buffers for balance" "SRAM branch"
                "ungated branch buffers" "ungated leaf buffers"}} {
    lappend contributors [list "$domain $part" $values]
  }
}
header "CLOCK GATE SUBTREES (mW)"
foreach item [lsort -real -decreasing -index {1 4} $subtrees] {
  row [lindex $item 0] [lindex $item 1]
}

header "TWENTY LARGEST CONTRIBUTORS (mW)"
foreach item [lrange [lsort -real -decreasing -index {1 4} $contributors] 0 19] {
  row [lindex $item 0] [lindex $item 1]
}

set nets {}
dict for {name power} $instance_power {
  if {[dict exists $tree $name] || [dict exists $registers $name]} continue
  set inst [$block findInst $name]
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  lappend nets [list [$net getName] [llength [loads $net]] [[$inst getMaster] getName] [lindex $power 1]]
}
puts ""
puts "TWENTY LARGEST DATA NETS BY SWITCHING POWER (mW)"
puts [format "%-60s %6s %-20s %9s" net loads driver switching]
foreach item [lrange [lsort -real -decreasing -index 3 $nets] 0 19] {
  lassign $item net count master watts
  puts [format "%-60s %6d %-20s %s" $net $count $master [milliwatts $watts]]
}

# VERDICT
set parts_total [lindex [dict get $parts_sum all] 4]
set design_total [lindex $cells_total 3]
if {$design_total <= 0.0} { stop "the design total is zero, so no activity reached the cells" }
set error_pct [expr {100.0 * abs($parts_total - $design_total) / $design_total}]
puts ""
puts [format "parts %.3f mW against the design total %.3f mW: %.3f%% apart, limit %.0f%%" \
        [expr {1e3 * $parts_total}] [expr {1e3 * $design_total}] $error_pct $sum_tolerance_pct]
if {$error_pct > $sum_tolerance_pct} {
  stop [format "the parts are %.2f%% away from the design total" $error_pct]
}
puts "PASS power breakdown"
