# Bad input for check_placed: one cell's VDD pin taken off its net
read_db $::env(IN_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set vdd [$inst findITerm VDD]
  if {$vdd ne "NULL" && [$vdd getNet] ne "NULL"} {
    $vdd disconnect
    puts "disconnected [$inst getName]/VDD"
    break
  }
}
write_db $::env(OUT_ODB)
