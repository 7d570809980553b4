# Legal placement and connected supplies of a placed level

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "check_placed: FAIL $message"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# placement and macros
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set die [$block getDieArea]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "macro [$inst getName] lies outside the die"
    }
  }
}

# every supply pin on a supply net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail "check_power_grid [$net getName]: $message"
    }
  }
}

if {$supply_pins == 0} {
  fail "no supply pins found"
}

if {$failures > 0} {
  puts "check_placed: FAIL, $failures problems in $::env(CHECK_ODB)"
  exit 1
}
puts "check_placed: PASS, [llength [$block getInsts]] instances and $supply_pins supply pins"
