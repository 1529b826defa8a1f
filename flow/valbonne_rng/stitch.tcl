set block [ord::get_db_block]
set scan_masters {}
foreach {plain scan_master} $::scan(swap) {
  lappend scan_masters $scan_master
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# clock domain of a register, found by walking its clock back through gates and buffers
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return clk
    }
    set source [$driver getInst]
    if {[string match $::scan(axi_clock_gate) [$source getName]]} {
      return axi_clk
    }
    set next ""
    foreach pin {CLK A} {
      set iterm [$source findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return clk
    }
    set net $next
  }
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y [clock_domain $inst]]
  }
}

# Chains are balanced vertical slices of the die, each taken up its west half and down its east
# half in bands a few rows high, so that both ends of a chain lie near the south edge. The axi_clk
# registers of a slice follow as one run at its end, which leaves one lockup latch a chain.
proc serpentine {items band descending} {
  set keyed {}
  foreach item $items {
    set row [expr {[lindex $item 2] / $band}]
    set x [lindex $item 1]
    lappend keyed [list $row [expr {($row % 2) == $descending ? $x : -$x}] $item]
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set keyed [lsort -integer $order -index 1 $keyed]
  set keyed [lsort -integer $order -index 0 $keyed]
  set path {}
  foreach entry $keyed {
    lappend path [lindex $entry 2]
  }
  return $path
}

set chains $::scan(chains)
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set band [dbu $::scan(band_height)]
set order {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set slice [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size
  set core {}
  set axi {}
  foreach item $slice {
    if {[lindex $item 3] eq "axi_clk"} {
      lappend axi $item
    } else {
      lappend core $item
    }
  }
  set half [expr {[llength $core] / 2}]
  set path [concat \
    [serpentine [lrange $core 0 [expr {$half - 1}]] $band 0] \
    [serpentine [lrange $core $half end] $band 1] \
    [serpentine $axi $band 1]]
  lappend order $path
}

# stitch, with a lockup latch wherever the chain changes clock
set list_file [open $::flow(build)/scan_chains.txt w]
set lockups 0
set lengths {}
set high ""
set high_loads 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set path [lindex $order $chain]
  set in_port [$block findBTerm "$::scan(in_port)\[$chain\]"]
  set out_port [$block findBTerm "$::scan(out_port)\[$chain\]"]
  if {[$in_port getNet] eq "NULL"} {
    $in_port connect [new_net "$::scan(in_port)\[$chain\]"]
  }
  set previous [$in_port getNet]
  set previous_domain ""
  set previous_clock ""
  puts $list_file "chain $chain [$in_port getName] [$out_port getName] [llength $path]"
  foreach item $path {
    lassign $item inst x y domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [add_cell $::scan(lockup_master) scan_lockup_${chain}_$lockups $x $y]
      if {$high eq "" || $high_loads == $::floorplan(tie_fanout)} {
        set tie [add_cell $::scan(tie_high_master) scan_lockup_tie_$lockups $x $y]
        set high [output_net $tie L_HI]
        set high_loads 0
      }
      [$latch findITerm RESET_B] connect $high
      incr high_loads
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $previous_clock
      set previous [output_net $latch Q]
      puts $list_file "  lockup [string map {\\ {}} [$latch getName]] $previous_domain"
      incr lockups
    }
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
    set previous_domain $domain
    set previous_clock [[$inst findITerm CLK] getNet]
    puts $list_file "  flop [string map {\\ {}} [$inst getName]] $domain"
  }
  lappend lengths [llength $path]

  # The RTL ties the scan output low. The tie is cut loose and the chain end drives the port.
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    set driver [driver_of $old]
    $out_port disconnect
    if {$driver ne "" && [llength [$old getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $out_port connect $previous

  # ports beside the chain ends, unless the floorplan took them from another level's abstract
  if {![info exists ::floorplan(pin_abstract)]} {
    set first [lindex $path 0]
    set last [lindex $path end]
    place_pin -pin_name [$in_port getName] -layer $::floorplan(pin_layer_vertical) \
      -location [list [um [lindex $first 1]] 0] -force_to_die_boundary
    place_pin -pin_name [$out_port getName] -layer $::floorplan(pin_layer_vertical) \
      -location [list [um [lindex $last 1]] 0] -force_to_die_boundary
  }
}
close $list_file

# scan enable tree, at most enable_fanout loads a buffer, grouped by place
set enable_port [$block findBTerm $::scan(enable_port)]
set enable_net [$enable_port getNet]
set loads {}
foreach item $flops {
  set iterm [[lindex $item 0] findITerm SCE]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  lappend loads [list $iterm [lindex $item 1] [lindex $item 2]]
}
foreach iterm [lrange [$enable_net getITerms] 0 end] {
  lassign [centre [$iterm getInst]] x y
  $iterm disconnect
  lappend loads [list $iterm $x $y]
}

set level 0
set buffers 0
set fanout $::scan(enable_fanout)
while {[llength $loads] > $fanout} {
  set rows [expr {int(ceil(sqrt([llength $loads] / double($fanout))))}]
  set loads [lsort -integer -index 2 $loads]
  set per_row [expr {int(ceil([llength $loads] / double($rows)))}]
  set next {}
  for {set row 0} {$row < $rows} {incr row} {
    set strip [lsort -integer -index 1 [lrange $loads [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]]
    for {set k 0} {$k < [llength $strip]} {incr k $fanout} {
      set group [lrange $strip $k [expr {$k + $fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set buffer [add_cell $::scan(enable_buffer) scan_en_buf_${level}_$buffers $x $y]
      set net [new_net scan_en_${level}_$buffers]
      [$buffer findITerm X] connect $net
      foreach load $group {
        [lindex $load 0] connect $net
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr buffers
    }
  }
  set loads $next
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $enable_net
}

set report "chains $chains, lengths $lengths, lockup latches $lockups\n"
append report "scan enable tree: $buffers buffers in $level levels\n"
puts $report
flow_report scan_stitch.rpt $report
