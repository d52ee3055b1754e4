# Clock pins over the slew target at the typical corner, where sign-off reads clock-pin slew. Run in a
# session of its own on a routed database and its extraction, it writes one line for each such pin: the
# clock net, the instance and pin, and the slew in ps.
define_corners typ
read_liberty -corner typ $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(SLEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
read_spef $::env(SLEW_SPEF)

set target $::env(SLEW_TARGET_PS)
set channel [open $::env(SLEW_OUT) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    # An antenna diode on a clock net has no clock pin
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "clock_slew: pin $name not found" }
    set slew [expr {1000.0 * [get_property $pin slew_max]}]
    if {$slew > $target} {
      puts $channel [format "%s %s %s %.1f" [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
      incr count
    }
  }
}
close $channel
puts "clock_slew: $count clock pins over $target ps at the typical corner"
