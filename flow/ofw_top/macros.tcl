# ofw_top tile and SRAM placement

source $::env(TOP_SCRIPTS)/plan.tcl

set tiles [plan::tile_instances]
if {[dict size $tiles] != 8} {
  error "macros: found [dict size $tiles] ofw_tile instances, expected 8"
}
dict for {name place} $plan::tiles {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

set srams [plan::sram_instances]
if {[dict size $srams] != 9} {
  error "macros: found [dict size $srams] fakeram_256x128 instances, expected 9"
}
dict for {index place} $plan::srams {
  lassign $place x y orient
  place_macro -macro_name [[dict get $srams $index] getName] -location [list $x $y] \
    -orientation $orient
}

foreach inst [concat [dict values $tiles] [dict values $srams]] {
  $inst setPlacementStatus FIRM
}

# Each tile's M6 is its own. The tile abstract leaves M6 out, so that the
# global router keeps M7 open over the tile, and this obstruction takes its
# place. The tile's supply pins on M6 are still reached from M7.
foreach inst [dict values $tiles] {
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M6] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
