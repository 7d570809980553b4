# ECO on the routed top: the clock input, long clock feeds, slow clock
# leaves, early macros, port and late registers, data slew and the hold left
# after routing. The changed cells are legalized and the block is routed
# again from the global route's guides; eco_finish.tcl mends what the route
# leaves and fills. Timing reads the routed SPEF, and the nets the ECO makes
# get the placement's estimate.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}
set ::clock_tree_built 1
source $::env(TOP_SDC)
source [file join [file dirname [info script]] free_test_inputs.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]
# Without the flow's list the hold repair took HB4xp67 cells, which took
# 150 ps at SS on one port path and drove a tile's wire to the hub at 455 ps.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Only new, moved and resized cells may move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental
set changed {}

# macro outlines
set ::eco_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::eco_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# on a macro or within a margin of it, 3 um unless given
proc eco_on_macro {block x y {margin 3.0}} {
  set margin [expr {$margin * [$block getDbUnitsPerMicron]}]
  foreach box $::eco_macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
      return 1
    }
  }
  return 0
}

# new clock buffer fed from a net, placed at a point; returns its output net
proc eco_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Long clock feeds
# A clock buffer's load more than 40 um away that sees more than 55 ps at the
# slow corner gets repeaters along the feed, up the channel first and then
# across, one every 60 um or less. In the upper arm one leaf fed three tile
# clock pins and a tile's buffer about 88 um away each, whose edges read 225
# to 252 ps once routed; a single repeater halfway along a 180 um feed left
# 89 um and 61 ps at TT. Loads whose first repeater points fall within 15 um
# of each other share the chain.
set repeater [$db findMaster BUFx16f_ASAP7_75t_L]
set feed_step 60.0

# A feed is a path of points from the driver to the load.
proc eco_path_length {path} {
  set length 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

proc eco_path_at {path along} {
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign $a x1 y1
    lassign $b x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$along <= $length && $length > 0} {
      set t [expr {double($along) / $length}]
      return [list [expr {$x1 + $t * ($x2 - $x1)}] [expr {$y1 + $t * ($y2 - $y1)}]]
    }
    set along [expr {$along - $length}]
  }
  return [lindex $path end]
}

# point at a distance along the feed, or nearer the driver off a macro; the
# rows stop 2 um short of the macros
proc eco_feed_point {block path along} {
  set dbu [$block getDbUnitsPerMicron]
  for {} {$along > 0} {set along [expr {$along - 2 * $dbu}]} {
    lassign [eco_path_at $path $along] x y
    if {![eco_on_macro $block $x $y 2.5]} {
      break
    }
  }
  return [list $x $y]
}

# a path whose every point but the first and last 3 um could take a repeater
proc eco_path_clear {block path} {
  set dbu [$block getDbUnitsPerMicron]
  set length [eco_path_length $path]
  for {set along [expr {3 * $dbu}]} {$along < $length - 3 * $dbu} {incr along [expr {2 * $dbu}]} {
    lassign [eco_path_at $path $along] x y
    if {[eco_on_macro $block $x $y 2.5]} {
      return 0
    }
  }
  return 1
}

# The feed goes up the channel first and then across. On the clean build one
# leaf below u_sram0 and u_sram1 fed a clock gate just above them: the whole
# upward leg lay on the SRAMs, so its repeater fell back beside the driver
# and drove 140 um of wire, 111.7 ps at SS at the gate. Where the first
# repeater falls within 10 um of the driver, the feed takes the shortest
# clear path instead: across first, or up a channel 4 um beside one of the
# macros in the way, or in the middle of a narrower gap.
proc eco_feed_path {block driver_x driver_y x y step} {
  set dbu [$block getDbUnitsPerMicron]
  set path [list [list $driver_x $driver_y] [list $driver_x $y] [list $x $y]]
  set length [eco_path_length $path]
  set segments [expr {max(2, int(ceil($length / ($step * $dbu))))}]
  lassign [eco_feed_point $block $path [expr {$length / double($segments)}]] first_x first_y
  if {abs($first_x - $driver_x) + abs($first_y - $driver_y) > 10 * $dbu} {
    return $path
  }
  set candidates [list [list [list $driver_x $driver_y] [list $x $driver_y] [list $x $y]]]
  foreach box $::eco_macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$y2 < min($driver_y, $y) || $y1 > max($driver_y, $y)} {
      continue
    }
    foreach channel [list [expr {$x1 - 4 * $dbu}] [expr {$x2 + 4 * $dbu}]] {
      # the middle of a narrower gap to the next macro (6 um between SRAMs)
      foreach other $::eco_macro_boxes {
        lassign $other ox1 oy1 ox2 oy2
        if {$oy2 < $y1 || $oy1 > $y2} {
          continue
        }
        if {$channel > $x2 && $ox1 > $x2 && $ox1 < $x2 + 8 * $dbu} {
          set channel [expr {($x2 + $ox1) / 2.0}]
        } elseif {$channel < $x1 && $ox2 < $x1 && $ox2 > $x1 - 8 * $dbu} {
          set channel [expr {($ox2 + $x1) / 2.0}]
        }
      }
      lappend candidates [list [list $driver_x $driver_y] [list $channel $driver_y] [list $channel $y] [list $x $y]]
    }
  }
  set best $path
  set best_length 1e30
  foreach candidate $candidates {
    set candidate_length [eco_path_length $candidate]
    if {$candidate_length < $best_length && [eco_path_clear $block $candidate]} {
      set best $candidate
      set best_length $candidate_length
    }
  }
  return $best
}

set feeds [dict create]
set feed_nets [dict create]
# A clock gate's output counts as a feed too: on the block of commit 844ccd9
# u_intake's two gates stood 77 um from the first buffers of their trees,
# 87.9 ps at SS there after the timing round had sized both gates up.
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {![regexp {^(BUF|ICG)} [$master getName]]
      || ([$net getSigType] ne "CLOCK" && ![string match ICG* [$master getName]])} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= 40 * $dbu} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] <= 55.0} {
      continue
    }
    set path [eco_feed_path $block $driver_x $driver_y $x $y $feed_step]
    set length [eco_path_length $path]
    set segments [expr {max(2, int(ceil($length / ($feed_step * $dbu))))}]
    lassign [eco_feed_point $block $path [expr {$length / double($segments)}]] first_x first_y
    set key [list [$net getId] [expr {round($first_x / (15.0 * $dbu))}] [expr {round($first_y / (15.0 * $dbu))}]]
    dict set feed_nets [$net getId] $net
    dict lappend feeds $key [list $iterm $path $length $segments]
  }
}
set index 0
dict for {key loads} $feeds {
  set net [dict get $feed_nets [lindex $key 0]]
  set segments 2
  foreach load $loads {
    set segments [expr {max($segments, [lindex $load 3])}]
  }
  set feed $net
  for {set step 1} {$step < $segments} {incr step} {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load iterm path length
      lassign [eco_feed_point $block $path [expr {$length * $step / double($segments)}]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set feed [eco_clock_buffer $repeater eco_feed_$index $feed \
      [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    incr index
  }
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $feed
  }
  utl::info FLW 980 "[expr {$segments - 1}] repeaters on [$net getName] feed [llength $loads] far loads"
}

# Clock leaves with slow edges
# A leaf whose registers see more than 55 ps at the slow corner moves to
# their centre when it stands more than 20 um away from it (a dummy load of
# the tree kept one 75 um from its registers), and otherwise goes up a size.
set bigger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
            BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 55.0} {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    dict set leaves [[$driver getInst] getName] $driver
  }
}
dict for {name driver} $leaves {
  set inst [$driver getInst]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  lassign [$inst getLocation] inst_x inst_y
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  if {abs($centre_x - $inst_x) + abs($centre_y - $inst_y) > 20 * $dbu} {
    $inst setLocation $centre_x $centre_y
    utl::info FLW 981 [format "%s moved to (%.1f, %.1f) um, beside its %d registers" \
      $name [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] $count]
  } elseif {[dict exists $bigger [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster [dict get $bigger [[$inst getMaster] getName]]]
    utl::info FLW 981 "$name resized to [[$inst getMaster] getName]"
  } else {
    continue
  }
  $inst setPlacementStatus PLACED
  lappend changed $inst
}

# The repeaters' nets made above have no parasitics yet, and the rules below
# read arrivals through them. They get the placement's estimate, and every
# net that the SPEF names takes its extracted values back.
proc eco_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
  }
}
eco_parasitics

# Port registers
# Sign-off holds the registers on port paths within 5% of the period (50 ps)
# of their mean.
proc eco_gate {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return root
    }
    set net [$input getNet]
  }
  return root
}

proc eco_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

set sources {}
foreach clock [all_clocks] {
  foreach object [get_property $clock sources] {
    lappend sources [get_full_name $object]
  }
}
# Every port but the clocks, the resets (timed without the clock's latency)
# and test_mode and scan_en (held at 0 in the functional mode), as sign-off
# counts them: the scan ports too, whose chain-end registers sign-off holds
# to the same window. On the block of commit 844ccd9 the rule left them
# out, and u_core_cross/queue_write[1], which drives scan_out[1], stood
# 65 ps after the mean before the ECO and 55.9 ps after it at sign-off.
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $sources && ![regexp {^(test_mode|scan_en|.*_rst_n)$} $name]} {
    lappend data_inputs $port
  }
}
set data_outputs [all_outputs]
set port_cells [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {![sta::is_clock $pin] && [get_property $pin direction] eq "input"
      && [regexp {^(D|SI)$} [get_property $pin lib_pin_name]] } {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
# The window is around the mean of all the hub's registers, not of the port
# registers alone: the first run aimed at the latter and left 86 of 129 over.
set port_pins {}
set other_pins {}
set sum 0.0
set count 0
foreach pin [eco_hub_clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set sum [expr {$sum + [eco_arrival $iterm]}]
  incr count
  if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
    lappend port_pins $iterm
  } else {
    lappend other_pins $iterm
  }
}
set port_mean [expr {$sum / $count}]
utl::info FLW 987 [format "%d port registers, mean core_clk arrival of %d hub registers %.1f ps" \
  [llength $port_pins] $count $port_mean]

# Macros clocked early
# The specification's Clocking targets hold a tile's registers within 60 ps
# of the hub registers' mean at the slow corner, and an SRAM's clock pin at
# most 60 ps ahead of it. After the tree u_tile1 read 73 ps and u_sram0 72 ps
# ahead. A tile more than 50 ps ahead gets delay buffers, about 15 ps each,
# to come to about 40 ps ahead, and an SRAM more than 60 ps ahead to about
# 45 ps: a later SRAM clock costs hold on its inputs, which the repair below
# reads from estimated clock wires. The buffers go in front of the macro's own clock
# buffer: one in front of the pin would drive the pin's 10 to 25 fF with a
# slow edge. A macro on a shared leaf first gets a buffer of its own. A
# tile's registers are its clock pin plus the view's latest insertion.
set view [open $::env(TILE_SLOW_LIB)]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $text -> tile_inside]} {
  utl::error FLW 989 "$::env(TILE_SLOW_LIB) gives no max_clock_tree_path arc"
}
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set own_master [$db findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] getName] eq "ofw_tile"} {
    lassign [list $tile_inside 50.0 40.0] inside limit aim
  } else {
    lassign {0.0 60.0 45.0} inside limit aim
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set offset [expr {[eco_arrival $iterm] + $inside - $port_mean}]
    if {$offset >= -$limit} {
      continue
    }
    set count [expr {max(1, round((-$offset - $aim) / 15.0))}]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {[llength [$net getITerms]] == 2 && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set own [$driver getInst]
    } else {
      # own buffer beside the pin, counted as one delay
      lassign [$iterm getAvgXY] found x y
      $iterm disconnect
      $iterm connect [eco_clock_buffer $own_master eco_macro_$index $net $x $y]
      set own [$block findInst clkbuf_eco_macro_$index]
      incr index
      incr count -1
    }
    set input [$own findITerm A]
    lassign [$own getLocation] x y
    for {set n 0} {$n < $count} {incr n} {
      set net [$input getNet]
      $input disconnect
      $input connect [eco_clock_buffer $delay_master eco_macro_$index $net $x $y]
      set input [[$block findInst clkbuf_eco_macro_$index] findITerm A]
      incr index
    }
    utl::info FLW 990 [format "%s clocked %.0f ps ahead of the hub mean: %d delay buffers ahead of %s" \
      [get_full_name $pin] [expr {-$offset}] $count [$own getName]]
  }
}

# Port registers more than 35 ps from the mean, and other hub registers more
# than 90 ps from it (the specification's window is 100 ps, and the latest
# read +100.2 after the first complete run), of one gate and one 20 um
# square get a leaf of their own, fed from the branch of that gate whose
# arrival, with the new buffer (about 20 ps) and its wire, comes nearest the
# mean.
set groups [dict create]
foreach iterm [concat $port_pins $other_pins] {
  set off [expr {[eco_arrival $iterm] - $port_mean}]
  if {abs($off) <= ($iterm in $port_pins ? 35.0 : 90.0)} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set key [list [eco_gate [$iterm getNet]] [expr {int($x / (20 * $dbu))}] [expr {int($y / (20 * $dbu))}]]
  dict lappend groups $key $iterm
}
set branches [dict create]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
      || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  dict lappend branches [eco_gate $net] $net
}
# A branch that clocks a macro is left alone, and none more than 60 um away
# is taken: on the clean build one leaf hung 68 um from an SRAM's clock
# buffer read +51.8 ps against an estimate of +0, and that buffer then
# drove 42 fF.
proc eco_drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}
# No leaf takes more than 16 registers: on the block of commit 844ccd9 three
# squares gave one leaf 55, 53 and 43, which the timing round sized up to
# BUFx16f and which still read 74.9 ps at TT at their registers; the
# release's port leaves took 1 to 15. A larger group is cut into equal
# parts along its longer side.
set leaf_limit 16
set chunks {}
dict for {key pins} $groups {
  set placed {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap item $placed {lindex $item 0}]]
  set ys [lsort -integer [lmap item $placed {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set placed [lsort -integer -index $axis $placed]
  set parts [expr {int(ceil([llength $placed] / double($leaf_limit)))}]
  set size [expr {int(ceil([llength $placed] / double($parts)))}]
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    lappend chunks [list [lindex $key 0] [lmap item [lrange $placed $first [expr {$first + $size - 1}]] {lindex $item 2}]]
  }
}

# A clock buffer left without loads goes, and so on up the tree: on the
# block of commit 844ccd9 four emptied leaves stayed, driving nothing.
proc eco_remove_empty {net} {
  while {1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0
        || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    utl::info FLW 979 "[$inst getName] removed with its net [$net getName], which had no loads left"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input eq "NULL"} {
      return
    }
    set net $input
  }
}

set leaf_master [$db findMaster BUFx8_ASAP7_75t_L]
set index 0
set left [dict create]
foreach chunk $chunks {
  lassign $chunk gate pins
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set best ""
  set best_error ""
  foreach net [expr {[dict exists $branches $gate] ? [dict get $branches $gate] : {}}] {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    if {$distance > 60.0 || [eco_drives_macro $net]} {
      continue
    }
    set estimate [expr {[eco_arrival $driver] + 20.0 + 0.25 * $distance}]
    set error [expr {abs($estimate - $port_mean)}]
    if {$best_error eq "" || $error < $best_error} {
      set best $net
      set best_error $error
      set best_estimate $estimate
      set best_x $driver_x
      set best_y $driver_y
    }
  }
  if {$best eq "" || $best_error > 25.0} {
    utl::warn FLW 985 [format "%d registers near (%.0f, %.0f) um keep their leaf: no branch of their gate within reach" \
      [llength $pins] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    continue
  }
  # halfway, so that neither its input nor its output wire is long (63.7 ps
  # at TT at a leaf put beside its registers)
  set leaf [eco_clock_buffer $leaf_master eco_port_$index $best \
    [expr {($x + $best_x) / 2}] [expr {($y + $best_y) / 2}]]
  foreach iterm $pins {
    dict set left [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $leaf
  }
  utl::info FLW 986 [format "clkbuf_eco_port_%d takes %d registers to about %+.0f ps of the mean of %.0f ps" \
    $index [llength $pins] [expr {$best_estimate - $port_mean}] $port_mean]
  incr index
}
foreach name [dict keys $left] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    eco_remove_empty $net
  }
}

# the new leaves' nets
eco_parasitics
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set inside [expr {[[$inst getMaster] getName] eq "ofw_tile" ? $tile_inside : 0.0}]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        utl::info FLW 991 [format "%s at %+.1f ps from the hub mean" [get_full_name $pin] \
          [expr {[get_property $pin arrival_max_rise] + $inside - $port_mean}]]
      }
    }
  }
}

# data slews left after routing
# The resizer swaps locked cells in place, so every cell whose master changes
# is freed for legalization afterwards.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 20

# hold left after routing
# The new clock nets are timed from estimated wires, which read SRAM clocks
# early: margins of 5 and 15 ps left SRAM write-data inputs 3.5 and 1.7 ps
# short once routed, where the ECO had moved the SRAM's clock 20 to 40 ps
# later. Hence 20. Slew is repaired again behind the hold buffers, and hold
# once more after that.
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 20 -max_buffer_percent 2
repair_design -slew_margin 20
repair_timing -hold -hold_margin 20 -max_buffer_percent 2
utl::info FLW 982 "[expr {[llength [$block getInsts]] - $before}] hold and slew buffers"
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
utl::info FLW 988 "$resized cells resized by repair"

# Legalize what changed, with a site of padding on each side of every cell
# that may move, so that none is put against a locked cell's pins.
set free {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend free [$inst getName]
  }
}
set_placement_padding -instances [get_cells $free] -left 1 -right 1
# A repair buffer on a pin net in a bottom channel, which has no rows, may
# have to move up to 38 um to reach the band (the stock limit is 27 um).
detailed_placement -max_displacement {50 50}
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Detailed routing of the whole block
# An incremental route stopped three times on the clean build with DRT-1231
# (a pin without access point) at SI pins of flops that the ECO had not
# touched, each time in its second pass, also once the nets of one of those
# flops had been routed again. pin_access in a session of its own, on the
# same database, gave both pins an access point. A full route of the block
# never stopped so: every wire is destroyed, the global route's guides
# stay, and the block is routed as the flow's route stage routes it.
source [file join [file dirname [info script]] sram_keepout.tcl]
set tech [$db getTech]
foreach box [sram_keepout_boxes $block] {
  lassign $box layer x1 y1 x2 y2
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed
  }
}
utl::info FLW 983 "$routed nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 -droute_end_iter 64
utl::info FLW 984 "[detailed_route_num_drvs] violations after the ECO's route"
orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_routed.sdc
