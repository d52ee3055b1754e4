# Cell centres and the clock port of a register, through clock gates and buffers, for the spare-cell scripts
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} { return [list port $port] }
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [list pin $pin] }
  }
  return {}
}
proc domain_of {inst} {
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [driver_of $pin] kind driver
    if {$kind eq "port"} { return [$driver getName] }
    if {$kind ne "pin"} break
    set cell [$driver getInst]
    set pin [$cell findITerm CLK]
    if {$pin eq "NULL"} { set pin [$cell findITerm A] }
    if {$pin eq "NULL"} break
  }
  return ""
}
