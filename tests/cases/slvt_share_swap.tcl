# Bad input for the SLVT share check: standard cells swapped to their SLVT twins up to 35% of the cells
read_db $::env(IN_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set counted {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  } else {
    lappend counted $inst
  }
}
set total [expr {$slvt + [llength $counted]}]
set needed [expr {int(ceil(0.35 * $total)) - $slvt}]

set swapped 0
foreach inst $counted {
  if {$swapped >= $needed} break
  set name [[$inst getMaster] getName]
  set twin [$db findMaster [regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL]]
  if {$twin eq "NULL" || $twin eq ""} continue
  $inst swapMaster $twin
  incr swapped
}

if {$swapped < $needed} {
  puts "slvt_share_swap: only $swapped of $needed cells have an SLVT twin"
  exit 1
}
puts "slvt_share_swap: swapped $swapped cells, SLVT now [expr {$slvt + $swapped}] of $total"
write_db $::env(OUT_ODB)
