proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set repo [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $repo/build/flow/results/ihp-sg13g2/karpathos_corr/base
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist

set stage [setting RC_FIT_STAGE fit]
set odb_file [setting RC_FIT_ODB [expr {$stage eq "fit" ? "$results/6_final.odb" : "$results/5_1_grt.odb"}]]
set sdc_file [setting RC_FIT_SDC "[file rootname $odb_file].sdc"]
set rules [setting RC_FIT_RULES $platform/rcx_patterns.rules]
set run [setting RC_FIT_RUN route-3b]
set work [file normalize [setting RC_FIT_WORK rc_fit]]
set estimates [setting RC_FIT_OUT $repo/flow/rc_estimates.tcl]
set helper [file join [file dirname [info script]] rc_fit.py]
set python [setting PYTHON_EXE python3]
file mkdir $work

# INPUTS
foreach file [list $odb_file $sdc_file $helper] {
  if {![file readable $file]} { error "rc_fit: cannot read $file" }
}
if {$stage eq "fit" && ![file readable $rules]} { error "rc_fit: extraction rules $rules not found" }
if {$stage ni {fit grt}} { error "rc_fit: RC_FIT_STAGE must be fit or grt, not $stage" }

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $odb_file
read_sdc $sdc_file
set block [ord::get_db_block]

# GLOBAL ROUTING ESTIMATES
if {$stage eq "grt"} {
  if {![file readable $estimates]} { error "rc_fit: $estimates not found, run the fit first" }
  source $platform/setRC.tcl
  estimate_parasitics -global_routing -spef_file $work/grt_stock.spef
  source $estimates
  estimate_parasitics -global_routing -spef_file $work/grt_fitted.spef
  puts "rc_fit: global routing estimates written to $work"
  exit 0
}

# ROUTED LENGTH PER LAYER
set dbu [$block getDbUnitsPerMicron]
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set cut_layers {Via1 Via2 Via3 Via4 TopVia1 TopVia2}
set table [open $work/wires.tsv w]
puts $table [join [concat net type $routing_layers $cut_layers] \t]
set routed 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  array unset length
  array unset vias
  foreach layer $routing_layers { set length($layer) 0 }
  foreach layer $cut_layers { set vias($layer) 0 }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set from [$path cget -point]
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set to [$path_shape cget -point]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set cut [[[$via getBottomLayer] getUpperLayer] getName]
        if {![info exists vias($cut)]} { error "rc_fit: unexpected via $cut on [$net getName]" }
        incr vias($cut)
      } else {
        set layer [[$path_shape cget -layer] getName]
        set length($layer) [expr {$length($layer) + abs([$to getX] - [$from getX]) + abs([$to getY] - [$from getY])}]
      }
      set from $to
    }
  }
  set row [list [$net getName] [$net getSigType]]
  foreach layer $routing_layers { lappend row [format %.3f [expr {double($length($layer)) / $dbu}]] }
  foreach layer $cut_layers { lappend row $vias($layer) }
  puts $table [join $row \t]
  incr routed
}
close $table
if {$routed == 0} { error "rc_fit: $odb_file holds no routed signal or clock wires" }
puts "rc_fit: $routed routed nets"

# PLACEMENT LENGTH
# The clock figure is twice the signal one, so that the SPEF also shows which nets the
# estimator treats as clock nets.
set_wire_rc -signal -resistance 1e-3 -capacitance 1e-3
set_wire_rc -clock -resistance 1e-3 -capacitance 2e-3
estimate_parasitics -placement -spef_file $work/placement_unit.spef

# EXTRACTION
# Cut resistances and nominal model index as in sign-off.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $work/extracted.spef

# FIT
exec $python $helper fit --work $work --out $estimates --run $run \
  --generator scripts/rc_fit.tcl --stock $platform/setRC.tcl >@ stdout 2>@ stderr

# PLACEMENT ESTIMATES
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $work/placement_stock.spef
source $estimates
estimate_parasitics -placement -spef_file $work/placement_fitted.spef
puts "rc_fit: done"
