# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP SIZES
# Budget 3% of 1.2 V, 36 mV per rail. The eight SRAMs take 26 pJ a read and 33 pJ a write at typical, so
# about 8 mW each at 137.5 MHz (6.8 mA), and the cells about 40 mW more: near 100 mA in all. A column of
# four SRAMs under one TopMetal1 pair at a 75.6 um pitch draws 4 x 6.8 mA x 75.6 / 703 = 2.9 mA, with the
# channel logic about 3.2 mA. Fed only from both ends of the 1,300 um core, a 2.2 um strap (0.021 ohm/sq,
# 12.4 ohm) drops I R / 8 = 5 mV, and fed from one end 20 mV, 1.7%. Between two TopMetal1 straps, a
# Metal1 rail (0.44 um, 0.135 ohm/sq) carries about 0.14 uA per um and drops 30 uV, and a Metal5 strap
# over an SRAM (2 um, 0.103 ohm/sq) carries about 2.4 uA per um and drops well under 1 mV.
set top_width 2.2
set top_pitch 75.6
set m5_width 2.0

# CORE GRID
# Metal5 stays off the core area: beside Metal1 rails joined by stacked vias to TopMetal1, pdngen leaves
# the rails near any horizontal Metal5 strap unconnected and stops (PDN-0179). The rails need no Metal5
# to meet the budget above.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset [expr {$top_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supplies run upright on Metal4 over the full macro height. Four Metal5 pairs cross each macro
# and join them to the TopMetal1 straps above.
set sram [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set sram_height [expr {double([$sram getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set sram_pitch [expr {floor($sram_height / 4 / 0.01) * 0.01}]
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_width -pitch $sram_pitch -offset [expr {$sram_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
