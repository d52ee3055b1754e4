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

  # A buffer input over the target behind a weaker buffer, most often a balance stage of sg13g2_buf_2 that
  # a twin below has given a second load, passes its slow edge on to every pin under it, and a twin there
  # cannot help. Such a driver becomes a sg13g2_buf_8, the size of the rest of the tree.
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  dict for {net_name iterms} $slow {
    if {[dict exists $clock_pins $net_name]} continue
    set net [$block findNet $net_name]
    lassign [net_ends $net] driver loads
    if {$driver eq ""} continue
    set driver_inst [$driver getInst]
    if {[[$driver_inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} continue
    puts "clock_split: [$driver_inst getName] ([[$driver_inst getMaster] getName]) resized to sg13g2_buf_8 for [llength $iterms] slow buffer inputs on $net_name"
    $driver_inst swapMaster $strong
  }

  # A slow pin on a net that a twin made above is off its long wire already, and its slew comes from the
  # twin's own input. The net above then gets a twin of its driver for its slow buffer inputs, the twin's
  # among them.
  set upstream [dict create]
  dict for {net_name iterms} $slow {
    if {![dict exists $clock_pins $net_name] || ![string match clock_split_net_* $net_name]} continue
    lassign [net_ends [$block findNet $net_name]] driver loads
    if {$driver eq ""} continue
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL" || ![dict exists $slow [$input getName]]} continue
    dict set upstream [$input getName] 1
  }
  # Where the driver there is a sg13g2_buf_8 it becomes a sg13g2_buf_16 instead, since a twin would hang
  # one more load on a net that is slow already. With the fill in, a level-1 net of clk_core on route-15
  # carried four leaf buffers over about 1,200 um of wire, one of them a twin, and gave them 168 to 256 ps.
  dict for {net_name -} $upstream {
    set net [$block findNet $net_name]
    lassign [net_ends $net] driver loads
    set iterms [dict get $slow $net_name]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    if {[[[$driver getInst] getMaster] getName] eq "sg13g2_buf_8"} {
      puts "clock_split: [[$driver getInst] getName] resized to sg13g2_buf_16 for [llength $iterms] slow buffer inputs on $net_name above a slow twin"
      [$driver getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
      continue
    }
    # Where every load is slow, the driver carries too much, and the twin takes the farther half.
    if {[llength $iterms] >= [llength $loads]} {
      lassign [$driver getAvgXY] found x0 y0
      set ranked {}
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend ranked [list $iterm [expr {abs($x - $x0) + abs($y - $y0)}]]
      }
      set iterms [lmap item [lrange [lsort -integer -decreasing -index 1 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]] {
        lindex $item 0
      }]
      if {![llength $iterms]} continue
    }
    set far {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend far [list $iterm $x $y]
    }
    twin_buffer $net $driver $far "over the slew target above a slow twin"
  }

  # A twin made above sits at the middle of the pins that it took, and where those lie far apart (a gate and
  # an SRAM clock buffer 330 um either side on the first release 2.2 layout) its net is long again. It is
  # twinned in turn for its slow pins.
  # Where every load is slow, the net itself is too long for its driver. On route-15 a level-3 net of the
  # lane tree ran 620 um east to three product registers besides its four leaf buffers. The twin then takes
  # the farthest load and every load nearer to that one than to the driver.
  dict for {net_name iterms} $slow {
    if {![dict exists $clock_pins $net_name]} continue
    set net [$block findNet $net_name]
    lassign [net_ends $net] driver loads
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      puts "clock_split: $net_name has slow clock pins but no buffer to twin"
      continue
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input ne "NULL" && [dict exists $upstream [$input getName]]} continue
    if {[llength $iterms] >= [llength $loads]} {
      lassign [$driver getAvgXY] found x0 y0
      set farthest ""
      set reach -1
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $x0) + abs($y - $y0) > $reach} {
          set reach [expr {abs($x - $x0) + abs($y - $y0)}]
          lassign [list $x $y] xf yf
        }
      }
      set iterms {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $xf) + abs($y - $yf) < abs($x - $x0) + abs($y - $y0)} { lappend iterms $iterm }
      }
      if {![llength $iterms] || [llength $iterms] >= [llength $loads]} {
        puts "clock_split: every load of $net_name is slow, and none lies apart from the rest"
        continue
      }
    }
    set far {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend far [list $iterm $x $y]
    }
    twin_buffer $net $driver $far "over the slew target"
  }
}
