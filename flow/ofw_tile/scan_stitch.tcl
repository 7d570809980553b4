# One scan chain by location, from scan_in to scan_out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Serpentine over vertical strips about 4 um wide, down the first strip and up
# the next. An even count of strips starts the chain at the top left and ends
# it at the top right, where the scan pins are.
set width [expr {[$core xMax] - [$core xMin]}]
set strips [expr {max(2, 2 * round($width / (8.0 * $dbu)))}]
set strip_width [expr {double($width) / $strips}]
set keyed {}
foreach flop $flops {
  set box [$flop getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set strip [expr {min($strips - 1, int(($x - [$core xMin]) / $strip_width))}]
  set along [expr {$strip % 2 == 0 ? -$y : $y}]
  lappend keyed [list $strip $along $x $flop]
}
set chain {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
  lappend chain [lindex $entry 3]
}

# Synthesis writes the one-bit scan buses as plain ports, so find them by prefix.
set scan_in_port [$block findBTerm [get_full_name [get_ports scan_in*]]]
set scan_out_port [$block findBTerm [get_full_name [get_ports scan_out*]]]
set previous [$scan_in_port getNet]
if {$previous eq "NULL"} {
  set previous [odb::dbNet_create $block [$scan_in_port getName]]
  $scan_in_port connect $previous
}

# SI of each flop from QN of the one before, so the chain inverts per flop
foreach flop $chain {
  [$flop findITerm SI] connect $previous
  set output [$flop findITerm QN]
  set previous [$output getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "[$flop getName]_scan"]
    $output connect $previous
  }
}

# The RTL ties scan_out low. Drop that tie and end the chain at the port.
set tied [$scan_out_port getNet]
$scan_out_port disconnect
if {$tied ne "NULL"} {
  foreach iterm [$tied getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
}
$scan_out_port connect $previous
utl::info FLW 921 "scan chain stitched over $strips strips: [llength $chain] flops"

source [file join [file dirname [info script]] scan_check.tcl]
