set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [dbu $::kit(row_height)]
set site [dbu $::kit(site_width)]

# rows by height, each a list of x spans
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
}

# keep-outs: macros with their halo, and the placement blockages on their pin edges
set halo [dbu $::floorplan(halo_other_edges)]
set keep_outs {}
foreach inst [flow_macros] {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# group layout: the two flops on the lower row, the rest and the ties on the upper row
set lower {}
set upper {}
set lower_width 0
set upper_width 0
foreach {kind master pins} $::spares(cells) {
  set width [[$db findMaster $master] getWidth]
  if {[string match flop* $kind]} {
    lappend lower [list $kind $master $width]
    incr lower_width $width
  } else {
    lappend upper [list $kind $master $width]
    incr upper_width $width
  }
}
foreach {tie master pin} $::spares(ties) {
  set width [[$db findMaster $master] getWidth]
  lappend upper [list tie_$tie $master $width]
  incr upper_width $width
}
set group_width [expr {int(ceil(max($lower_width, $upper_width) / double($site))) * $site}]
set gap [dbu $::spares(group_gap)]

# span of a row at y that holds x0 to x1, or an empty list
proc row_span {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return {}
  }
  foreach span [dict get $::rows $y] {
    if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
      return $span
    }
  }
  return {}
}

# lower left corner of a group whose centre is at or near x y, on the site grid of its rows
proc legal_corner {x y} {
  set row_y [expr {[[[ord::get_db_block] getCoreArea] yMin] + \
    int(round(($y - [[[ord::get_db_block] getCoreArea] yMin] - $::row_height) / double($::row_height))) * $::row_height}]
  set x0 [expr {$x - $::group_width / 2}]
  set span [row_span $row_y $x0 [expr {$x0 + $::group_width}]]
  if {$span eq ""} {
    return {}
  }
  set origin [lindex $span 3]
  set x0 [expr {$origin + int(round(($x0 - $origin) / double($::site))) * $::site}]
  set x1 [expr {$x0 + $::group_width}]
  if {[row_span $row_y $x0 $x1] eq "" || [row_span [expr {$row_y + $::row_height}] $x0 $x1] eq ""} {
    return {}
  }
  set box [list $x0 $row_y $x1 [expr {$row_y + 2 * $::row_height}]]
  if {[overlaps $box $::keep_outs]} {
    return {}
  }
  set spaced [list [expr {$x0 - $::gap}] [expr {$row_y - $::gap}] [expr {$x1 + $::gap}] [expr {$row_y + 2 * $::row_height + $::gap}]]
  if {[overlaps $spaced $::groups]} {
    return {}
  }
  return [list $x0 $row_y]
}

# the legal corner nearest to x y, searched outwards on a grid of rows and sites
proc nearest_corner {x y reach} {
  set step [expr {$::row_height}]
  set best {}
  set best_distance ""
  for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $step} {
    set across [expr {$reach - abs($dy)}]
    for {set dx [expr {-$across}]} {$dx <= $across} {incr dx [expr {4 * $::site}]} {
      set corner [legal_corner [expr {$x + $dx}] [expr {$y + $dy}]]
      if {$corner eq ""} {
        continue
      }
      set distance [expr {abs($dx) + abs($dy)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $corner
        set best_distance $distance
      }
    }
  }
  return $best
}

# sample points of the free row area, one every sample step
set sample [dbu $::spares(sample_step)]
set samples {}
dict for {y spans} $rows {
  if {($y - [$core yMin]) % (3 * $row_height)} {
    continue
  }
  foreach span $spans {
    lassign $span x0 x1
    for {set x [expr {$x0 + $sample / 2}]} {$x < $x1} {incr x $sample} {
      if {![overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $keep_outs]} {
        lappend samples [list $x [expr {$y + $row_height / 2}]]
      }
    }
  }
}

# Staggered grid: rows of points pitch apart, points 2 pitch apart in a row, every other row
# offset by pitch. The diamonds of radius pitch around the points tile the plane, so each free
# sample lies within pitch of its own point. A point without samples gets no group. Of the
# distinct offsets of the grid in steps of a quarter pitch, the one that leaves the fewest points
# with samples is taken.
set pitch [dbu $::spares(pitch)]
proc grid_owners {samples pitch offset_x offset_y} {
  set core [[ord::get_db_block] getCoreArea]
  set base_x [expr {[$core xMin] + $offset_x}]
  set base_y [expr {[$core yMin] + $offset_y}]
  set owners {}
  foreach point $samples {
    lassign $point x y
    set row [expr {int(round(double($y - $base_y) / $pitch))}]
    set best ""
    foreach j [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      set node_y [expr {$base_y + $j * $pitch}]
      set shift [expr {($j % 2) * $pitch}]
      set k [expr {int(round(double($x - $base_x - $shift) / (2 * $pitch)))}]
      foreach i [list [expr {$k - 1}] $k [expr {$k + 1}]] {
        set node_x [expr {$base_x + $shift + 2 * $i * $pitch}]
        set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $node_x $node_y]
        }
      }
    }
    dict lappend owners [lrange $best 1 2] $point
  }
  return $owners
}
set owners ""
set quarter [expr {$pitch / 4}]
for {set offset_y 0} {$offset_y < $pitch} {incr offset_y $quarter} {
  for {set offset_x 0} {$offset_x < 2 * $pitch} {incr offset_x $quarter} {
    set candidate [grid_owners $samples $pitch $offset_x $offset_y]
    if {$owners eq "" || [dict size $candidate] < [dict size $owners]} {
      set owners $candidate
      set grid_offset [list $offset_x $offset_y]
    }
  }
}

# A point inside a keep-out, or too near the core edge for a group, moves to the nearest legal
# place, which is in the free area that the point stood for.
set groups {}
set placed {}
set moved 0
set reach [dbu $::spares(site_search)]
foreach node [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $owners]]] {
  lassign $node x y
  set corner [legal_corner $x $y]
  if {$corner eq ""} {
    set sum_x 0
    set sum_y 0
    set points [dict get $owners $node]
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set corner [nearest_corner $x $y $reach]
    if {$corner eq ""} {
      set corner [nearest_corner [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}] $reach]
    }
    if {$corner eq ""} {
      error "no legal place for a spare group near [um $x] [um $y]"
    }
    incr moved
  }
  lassign $corner x0 y0
  lappend groups [list $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + 2 * $row_height}]]
  lappend placed [list grid $x0 $y0]
}

# Samples that no group reaches within the distance rule, less the group's own extent and the
# spacing of the samples, get a group of their own, the farthest first.
set limit [expr {[dbu $::spares(distance)] - $group_width / 2 - $row_height / 2 - $sample / 2 - 3 * $row_height / 2}]
proc uncovered {samples limit} {
  set found {}
  foreach point $samples {
    lassign $point x y
    set nearest ""
    foreach box $::groups {
      lassign $box x0 y0 x1 y1
      set distance [expr {abs($x - ($x0 + $x1) / 2) + abs($y - ($y0 + $y1) / 2)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $limit} {
      lappend found [list $nearest $x $y]
    }
  }
  return [lsort -real -decreasing -index 0 $found]
}
set added 0
while {[llength [set missing [uncovered $samples $limit]]]} {
  lassign [lindex $missing 0] distance x y
  set corner [nearest_corner $x $y $reach]
  if {$corner eq ""} {
    error "no legal place for a spare group near [um $x] [um $y]"
  }
  lassign $corner x0 y0
  lappend groups [list $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + 2 * $row_height}]]
  lappend placed [list added $x0 $y0]
  incr added
}

# A group whose samples all lie within reach of other groups is left out, those with the fewest
# samples of their own first.
set reached {}
foreach box $groups {
  lassign $box x0 y0 x1 y1
  set inside {}
  set index 0
  foreach point $samples {
    if {abs([lindex $point 0] - ($x0 + $x1) / 2) + abs([lindex $point 1] - ($y0 + $y1) / 2) <= $limit} {
      lappend inside $index
    }
    incr index
  }
  lappend reached $inside
}
set cover [lrepeat [llength $samples] 0]
foreach inside $reached {
  foreach index $inside {
    lset cover $index [expr {[lindex $cover $index] + 1}]
  }
}
set order {}
foreach inside $reached group [lsort -integer [lsearch -all $groups *]] {
  lappend order [list $group [llength $inside]]
}
set removed {}
foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $order]] {
  set group [lindex $entry 0]
  set needed 0
  foreach index [lindex $reached $group] {
    if {[lindex $cover $index] < 2} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    foreach index [lindex $reached $group] {
      lset cover $index [expr {[lindex $cover $index] - 1}]
    }
    lappend removed $group
  }
}
set kept_groups {}
set kept_placed {}
foreach box $groups entry $placed group [lsort -integer [lsearch -all $groups *]] {
  if {$group ni $removed} {
    lappend kept_groups $box
    lappend kept_placed $entry
  }
}
set groups $kept_groups
set placed $kept_placed

# cells of each group, placed and fixed; logic and ties are also kept from repair, the flops
# only from moves, because the tree builder refuses a dont_touch sink
set clock_net [[$block findBTerm $::floorplan(clock_pin)] getNet]
set number 0
foreach entry $placed {
  lassign $entry how x0 y0
  set prefix $::spares(prefix)${number}_
  set nets {}
  foreach {tie master pin} $::spares(ties) {
    dict set nets $tie [odb::dbNet_create $block $prefix$tie]
  }
  foreach line [list $lower $upper] y [list $y0 [expr {$y0 + $row_height}]] {
    set x $x0
    set orient [lindex [row_span $y $x0 [expr {$x0 + $group_width}]] 2]
    foreach cell $line {
      lassign $cell kind master width
      set inst [odb::dbInst_create $block [$db findMaster $master] $prefix$kind]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x $width
    }
  }
  foreach {tie master pin} $::spares(ties) {
    set inst [$block findInst ${prefix}tie_$tie]
    [$inst findITerm $pin] connect [dict get $nets $tie]
    $inst setDoNotTouch 1
  }
  foreach {kind master pins} $::spares(cells) {
    set inst [$block findInst $prefix$kind]
    foreach {pin tie} $pins {
      [$inst findITerm $pin] connect [dict get $nets $tie]
    }
    if {[string match flop* $kind]} {
      [$inst findITerm $::spares(clock_pin)] connect $clock_net
    } else {
      $inst setDoNotTouch 1
    }
  }
  dict for {tie net} $nets {
    $net setDoNotTouch 1
  }
  incr number
}

set report [format "spare groups %d (%d grid points, %d of them moved out of a keep-out, %d added, %d left out), %d cells\n" \
  $number [expr {$number + [llength $removed] - $added}] $moved $added [llength $removed] \
  [expr {$number * ([llength $lower] + [llength $upper])}]]
append report [format "pitch %.1f um, grid offset %.2f %.2f um, group %.2f x %.2f um, %d samples of the free row area\n" \
  $::spares(pitch) [um [lindex $grid_offset 0]] [um [lindex $grid_offset 1]] [um $group_width] [um [expr {2 * $row_height}]] \
  [llength $samples]]
set number 0
foreach entry $placed {
  lassign $entry how x0 y0
  append report [format "  %s%d %-5s %9.2f %9.2f\n" $::spares(prefix) $number $how [um $x0] [um $y0]]
  incr number
}
puts $report
flow_report spares.rpt $report
