# Scan flops in place of every flop but the reset synchronizers

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# SDFHxN keeps the D, CLK and QN of DFFHQNxN. odb can't swap masters with
# different pins, so each flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# The reset synchronizers keep their asynchronous flops, which have no scan
# twin. Every other register must now be a scan flop.
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name] && ![string match *reset_sync* [$inst getName]]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left]} {
  utl::error FLW 951 "[llength $left] registers have no scan twin: [lrange $left 0 9]"
}
if {$swapped == 0} {
  utl::error FLW 952 "no flop was swapped for a scan flop"
}
utl::info FLW 953 "scan swap: $swapped flops are SDFH scan flops, SE on scan_en"
