# SRAM CLOCK PINS
# The tree builder would balance the macros' clock pins with the registers, and it ignores a
# set_clock_latency on a pin. The pins are taken off clk_core here and hung on the built tree in
# post_cts.tcl, at the planned offset.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
  foreach name {A_CLK B_CLK} {
    set pin [$inst findITerm $name]
    set ::sram_clock_net [[$pin getNet] getName]
    lappend ::sram_clock_pins $pin
    $pin disconnect
  }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off $::sram_clock_net"
