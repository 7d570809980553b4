# SLVT share of the standard cells of one level, by count and by area

set limit 28.0  ;# the specification's limit, percent of the cells
set level $::env(CHECK_LEVEL)

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Physical-only cells have no logic, and their number follows the free area
# and the row count, not the design, so they would dilute the share. Macros
# are not standard cells: the SRAMs, and at the top the tiles, which are
# counted in their own database.
set left_out_reason {
  CORE_SPACER      "fill and decap cells, physical only"
  CORE_WELLTAP     "tap cells, physical only"
  CORE_ANTENNACELL "antenna cells, physical only"
  BLOCK            "macros, not standard cells"
}

# count by flavour and by class
foreach flavour {SLVT LVT RVT} {
  set cells($flavour) 0
  set area($flavour) 0.0
}
set unknown {}
set left_out_slvt 0
array set left_out {}
array set left_out_masters {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {[dict exists $left_out_reason $type] || [string match ENDCAP* $type] || ![string match CORE* $type]} {
    incr left_out($type)
    set left_out_masters($type,$name) 1
    if {[string match *_ASAP7_75t_SL $name]} {
      incr left_out_slvt
    }
    continue
  }
  switch -regexp -- $name {
    {_ASAP7_75t_SL$} { set flavour SLVT }
    {_ASAP7_75t_L$}  { set flavour LVT }
    {_ASAP7_75t_R$}  { set flavour RVT }
    default {
      lappend unknown $name
      continue
    }
  }
  incr cells($flavour)
  set area($flavour) [expr {$area($flavour) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# report
puts "slvt_share: $level, $::env(CHECK_ODB)"
foreach type [lsort [array names left_out]] {
  if {[dict exists $left_out_reason $type]} {
    set reason [dict get $left_out_reason $type]
  } else {
    set reason "not a core cell"
  }
  set masters {}
  foreach key [array names left_out_masters $type,*] {
    lappend masters [lindex [split $key ,] 1]
  }
  puts [format "slvt_share: left out %6d %s (%s: %s)" $left_out($type) $reason $type [join [lsort $masters] " "]]
}

set total_cells 0
set total_area 0.0
foreach flavour {SLVT LVT RVT} {
  incr total_cells $cells($flavour)
  set total_area [expr {$total_area + $area($flavour)}]
}

set failures {}
if {[llength $unknown] > 0} {
  lappend failures "[llength $unknown] cells of no known flavour, for example [lindex $unknown 0]"
}
if {$total_cells == 0} {
  lappend failures "no standard cells counted"
  set total_cells 1
  set total_area 1.0
}

puts "slvt_share: flavour   cells  share     area um2  share"
foreach flavour {SLVT LVT RVT} {
  puts [format "slvt_share: %-6s %8d %5.1f%% %12.2f %5.1f%%" $flavour $cells($flavour) \
    [expr {100.0 * $cells($flavour) / $total_cells}] $area($flavour) [expr {100.0 * $area($flavour) / $total_area}]]
}
puts [format "slvt_share: total  %8d        %12.2f" $total_cells $total_area]

set all_cells [expr {$total_cells + [llength $unknown]}]
foreach type [array names left_out] {
  incr all_cells $left_out($type)
}
puts [format "slvt_share: with the left-out cells SLVT would be %.2f%% of %d" \
  [expr {100.0 * ($cells(SLVT) + $left_out_slvt) / $all_cells}] $all_cells]

# The limit is on the share of cells, so area is reported only.
set share [expr {100.0 * $cells(SLVT) / $total_cells}]
set area_share [expr {100.0 * $area(SLVT) / $total_area}]
if {$share > $limit} {
  lappend failures [format "SLVT is %.2f%% of the cells, over %.0f%%" $share $limit]
}

if {[llength $failures] > 0} {
  puts "slvt_share: FAIL, $level: [join $failures {, }]"
  exit 1
}
puts [format "slvt_share: PASS, %s: SLVT %.2f%% of %d cells (limit %.0f%%), %.2f%% of their area" \
  $level $share $total_cells $limit $area_share]
