# SLOW CLOCK PINS
# Register and gate clock pins that the routed tree left over the slew target at the typical corner
# (flow/clock_slew.tcl). Where such a pin hangs on a net with other loads, the slow loads of that net,
# buffers among them, get a twin of the net's driver. On route-10 this was a lane product register on a
# level-3 net of the lane tree, at 157 ps.
if {[info exists ::clock_slew_list]} {
  set slow [dict create]
  set clock_pins [dict create]
  set channel [open $::clock_slew_list]
  while {[gets $channel line] >= 0} {
    lassign [split $line " "] net_name inst_name term_name slew
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    dict lappend slow [$net getName] $iterm
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      dict set clock_pins [$net getName] 1
    }
  }
  close $channel
  dict for {net_name iterms} $slow {
    # Nets made above already took these pins off their long wires
    if {![dict exists $clock_pins $net_name] || [string match clock_split_net_* $net_name]} continue
    set net [$block findNet $net_name]
    lassign [net_ends $net] driver loads
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      puts "clock_split: $net_name has slow clock pins but no buffer to twin"
      continue
    }
    if {[llength $iterms] >= [llength $loads]} {
      puts "clock_split: every load of $net_name is slow, so a twin would not help"
      continue
    }
    set far {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend far [list $iterm $x $y]
    }
    twin_buffer $net $driver $far "over the slew target"
  }
}
