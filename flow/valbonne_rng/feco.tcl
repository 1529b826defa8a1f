source [file dirname [info script]]/setup.tcl
flow_settings floorplan
flow_settings pdn
flow_settings clock
flow_settings route
flow_settings eco
flow_settings spares
flow_settings scan
flow_settings feco

set reports $::flow(build)/reports
set start_def $::env(START_DEF)

# only the signed-off metal revision is taken
set input [open $::env(START_DEF_SHA)]
set expected [lindex [read $input] 0]
close $input
set actual [lindex [exec sha256sum $start_def] 0]
if {$actual ne $expected} {
  error "start DEF $start_def has sha256 $actual, which does not match $expected in $::env(START_DEF_SHA)"
}

# the updated kit throughout
set ::kit(tech_lef) $::eco(tech_lef)
set ::kit(cell_lef) $::eco(cell_lef)
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set ::kit(cell_lib,$corner) $::eco(kit)/sg13g2_stdcell_$name.lib
}
set ::kit(rcx_rules) $::eco(rcx_rules)
read_lef $::kit(tech_lef)
read_lef $::kit(cell_lef)
foreach macro $::kit(macros) {
  read_lef $::kit(lef,$macro)
}
flow_read_libs $::route(corners)
read_def $start_def
source $::eco(rc_file)
set block [ord::get_db_block]
add_global_connection -net $::pdn(power_net) -pin_pattern {^VDD$} -power
add_global_connection -net $::pdn(power_net) -pin_pattern {^VDD!$}
add_global_connection -net $::pdn(power_net) -pin_pattern {^VDDARRAY!$}
add_global_connection -net $::pdn(ground_net) -pin_pattern {^VSS$} -ground
add_global_connection -net $::pdn(ground_net) -pin_pattern {^VSS!$}
set_routing_layers -signal $::floorplan(signal_layers) -clock $::floorplan(signal_layers)
foreach {layer adjustment} $::route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use [concat $::kit(banned) $::kit(dont_use)]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [escaped $name]]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

proc centre {inst} {
  return [flow_centre $inst]
}

# registers by their RTL name, without the suffix that synthesis gives
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    dict set registers [regsub {\$.*$} [plain [$inst getName]] {}] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[plain [$inst getName]]/$pin is not connected"
  }
  return $net
}

set scale_script [file normalize [file dirname [info script]]/../../scripts/scale_spef.py]
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::eco(rcx_rules)
  write_spef $::flow(build)/$name.spef
  foreach corner $::route(corners) {
    exec python3 $::scale_script $::flow(build)/$name.spef $::flow(build)/${name}_$corner.spef $::route(rc_scale,$corner)
    read_spef -corner $corner $::flow(build)/${name}_$corner.spef
  }
}

# master, place and orientation of every cell but fill
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::route(fill_cells)} {
      dict set state [plain [$inst getName]] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}

# the metal revision on the later kit, extracted
read_extraction start
set ::clock_tree_built 1
flow_read_sdc $::flow(sdc)
set_propagated_clock [all_clocks]
set summary "start DEF $start_def, sha256 $actual\n"
append summary [flow_timing_line start $::route(corners)]
set start_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
  [sta::max_fanout_violation_count]}]
set reach [expr {$::floorplan(halo_pin_edge) + $::clock(leaf_gap)}]
set start_clock [flow_clock_summary [flow_registers $::clock(gate_masters)] [flow_sram_clock_pins $::clock(sram_pins)] \
  $::clock(neighbour_radius) $reach]
foreach line [lrange [split $start_clock \n] 0 2] {
  append summary [format "%-14s %s\n" start $line]
}
set start_cells [cell_state]
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [plain [$net getName]] 1
}

# arrivals of the present tree, slow corner
proc arrival {iterm} {
  return [flow_late_arrival $iterm]
}

# The present cells stay LOCKED through placement and repair, so that only new cells move.
remove_fillers
set locked_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_cells $inst
  }
}
global_route -start_incremental

# nets whose pins change, and cells the ECO adds
set touched {}
proc touch {net} {
  dict set ::touched [plain [$net getName]] $net
  dict set ::ever_touched [plain [$net getName]] 1
}
set ever_touched {}
set added {}
set serial 0
proc add_cell {master name {x ""} {y ""}} {
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $db_master [escaped $name]]
  if {$inst eq "NULL"} {
    error "cell $name could not be made"
  }
  if {$x ne ""} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
  dict set ::added $name $inst
  return $inst
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [escaped $name]]
  if {$net eq "NULL"} {
    error "net $name could not be made"
  }
  touch $net
  return $net
}
proc connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}
proc next_name {kind} {
  return "$::feco(prefix)_${kind}_[incr ::serial]"
}

# metal revision taken back
set reverted {}
foreach {cell pin now before} $::feco(revert) {
  set iterm [[find_inst $cell] findITerm $pin]
  if {[plain [[$iterm getNet] getName]] ne $now} {
    error "$cell/$pin is on [plain [[$iterm getNet] getName]], not on $now as the metal revision left it"
  }
  connect $iterm [find_net $before]
  lappend reverted "$cell/$pin $now -> $before"
}
set freed {}
foreach {cell tie_name} $::feco(freed) {
  lappend freed $cell
  set tie [find_net $tie_name]
  set inst [find_inst $cell]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    touch $net
    $iterm disconnect
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm connect $tie
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::touched [plain [$net getName]]
      odb::dbNet_destroy $net
    }
  }
}

# the patch: cells, then its ports on nets of the database
set patch_cells {}
set patch_ports {}
set input [open $::env(FECO_PATCH)]
foreach line [split [read $input] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    port {
      dict set patch_ports [lindex $fields 1] [lindex $fields 2]
    }
    cell {
      lappend patch_cells [lrange $fields 1 end]
    }
  }
}
close $input

set scan_masters {}
foreach {plain_master scan_master} $::feco(scan_swap) {
  dict set scan_masters $plain_master $scan_master
}

# pins of the patch on each of its nets, and the patch's registers by group
set patch_pins {}
set new_registers {}
foreach cell $patch_cells {
  set pins [lassign $cell name master]
  if {[[[ord::get_db] findMaster $master] isSequential] && ![dict exists $scan_masters $master]} {
    error "patch register $name is a $master, which has no scan twin in the settings"
  }
  if {[dict exists $scan_masters $master]} {
    set inst [add_cell [dict get $scan_masters $master] $name]
    dict lappend new_registers [regsub {\[\d+\]\$.*$} $name {}] $inst
  } else {
    set inst [add_cell $master $::feco(prefix)_$name]
  }
  foreach pin $pins {
    lassign [split $pin =] pin_name net_name
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin_name"
    }
    dict lappend patch_pins $net_name $iterm
  }
}

# nets inside the patch; a register output keeps the register's name, as in the level's netlist
dict for {net_name pins} $patch_pins {
  if {[dict exists $patch_ports $net_name]} {
    continue
  }
  set name [expr {[dict exists $registers $net_name] || [regexp {^u_} $net_name] ? $net_name : "$::feco(prefix)_$net_name"}]
  set net [new_net $name]
  foreach iterm $pins {
    $iterm connect $net
  }
}

proc patch_pins_of {port} {
  if {![dict exists $::patch_pins $port]} {
    return {}
  }
  return [dict get $::patch_pins $port]
}

# inputs from registers join the register's output net; fanout is mended after placement
set fed {}
proc feed {port net} {
  foreach iterm [patch_pins_of $port] {
    $iterm connect $net
  }
  touch $net
  dict set ::fed $port $net
}
foreach {port name} $::feco(register_ports) {
  feed $port [pin_net [register $name] Q]
}
feed axi_phase [pin_net [register $::feco(phase_register)] Q]
feed axi_rst_n [pin_net [register $::feco(axi_reset_register)] RESET_B]

# The patch's terms go in by an OR beside each pin they join, so that the present nets stay short:
# at the read data register's input, and at the root of the buffers that carry the FIFO's write
# word to every slot of the store.
set or_cells {}
proc or_in {name value load_pins term} {
  set first [lindex $load_pins 0]
  lassign [centre [$first getInst]] x y
  set cell [add_cell $::feco(or_master) $name $x $y]
  set tagged [new_net ${name}_out]
  touch $value
  [$cell findITerm A] connect $value
  set term_net [new_net ${name}_term]
  foreach iterm [patch_pins_of $term] {
    $iterm connect $term_net
  }
  [$cell findITerm B] connect $term_net
  foreach iterm $load_pins {
    connect $iterm $tagged
  }
  [$cell findITerm X] connect $tagged
  lappend ::or_cells $name
}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [register "$::feco(read_register)\[$bit\]"]
  set d [$flop findITerm D]
  or_in "$::feco(prefix)_read_or_$bit" [$d getNet] [list $d] "read_term\[$bit\]"
}
proc even_root {net} {
  set chosen $net
  set parity 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      break
    }
    if {[string match sg13g2_inv_* $master]} {
      set parity [expr {1 - $parity}]
    }
    set net [[$inst findITerm A] getNet]
    if {$parity == 0} {
      set chosen $net
    }
  }
  return $chosen
}
for {set bit 0} {$bit < 16} {incr bit} {
  set store_bit [expr {$::feco(store_low_bit) + $bit}]
  set root ""
  set slot_flops {}
  for {set slot 0} {$slot < $::feco(store_slots)} {incr slot} {
    set flop [register "$::feco(store_register)\[$slot\]\[$store_bit\]"]
    lappend slot_flops [$flop getName]
    set this [even_root [pin_net $flop D]]
    if {$root ne "" && $this ne $root} {
      error "store bit $store_bit has two roots, [plain [$root getName]] and [plain [$this getName]]"
    }
    set root $this
  }
  # the root feeds the buffers to the slots, and repair may have put a slot's own D pin on it
  set loads [input_pins $root]
  foreach iterm $loads {
    set on_slot [expr {[[$iterm getInst] getName] in $slot_flops && [[$iterm getMTerm] getName] eq "D"}]
    if {!$on_slot && ![regexp {^sg13g2_(buf|inv)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      error "store bit $store_bit root [plain [$root getName]] feeds [plain [[$iterm getInst] getName]], not only buffers"
    }
  }
  or_in "$::feco(prefix)_push_or_$store_bit" $root $loads "push_term\[$bit\]"
}

# enables of the gated groups
set enable_nets {}
foreach port {read_timel write_timeh} {
  set net [new_net "$::feco(prefix)_$port"]
  foreach iterm [patch_pins_of $port] {
    $iterm connect $net
  }
  dict set enable_nets $port $net
}
foreach channel {0 1} {
  feed strobe$channel [pin_net [register $::feco(strobe_register,$channel)] D]
}

# every port of the patch has found its net, or is a clock or reset built below
dict for {port direction} $patch_ports {
  set base [regsub {\[\d+\]$} $port {}]
  if {$base in {clk clk_read clk_write clk_tag0 clk_tag1 rst_n read_timel write_timeh read_term push_term}} {
    continue
  }
  if {![dict exists $fed $port] && [llength [patch_pins_of $port]]} {
    error "patch port $port has no net"
  }
}

# first places: each new cell at the mean of the pins it shares a net with, the present ones fixed
set core [$block getCoreArea]
proc clamp {value low high} {
  return [expr {max($low, min($high, $value))}]
}
set movable {}
dict for {name inst} $added {
  dict set movable [$inst getId] $inst
}
set position {}
dict for {id inst} $movable {
  dict set position $id [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
proc net_pins_for_placement {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    lappend nets $net
  }
  return $nets
}
# Each register group is drawn to the present registers beside which it belongs, so that its leaves
# lie near the tree nets that clock those registers.
set anchors {}
foreach {base pattern} $::feco(anchors) {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  dict for {name inst} $registers {
    if {[string match $pattern $name]} {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "no register matches the anchor $pattern of $base"
  }
  foreach inst [dict get $new_registers $base] {
    dict set anchors [$inst getId] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}
for {set pass 0} {$pass < $::feco(placement_passes)} {incr pass} {
  dict for {id inst} $movable {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    if {[dict exists $anchors $id]} {
      lassign [dict get $anchors $id] x y
      set sum_x [expr {$::feco(anchor_weight) * $x}]
      set sum_y [expr {$::feco(anchor_weight) * $y}]
      set count $::feco(anchor_weight)
    }
    foreach net [net_pins_for_placement $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} {
          continue
        }
        if {[dict exists $movable [$other getId]]} {
          lassign [dict get $position [$other getId]] x y
        } else {
          lassign [centre $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set position $id [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
dict for {id inst} $movable {
  lassign [dict get $position $id] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {int([clamp [expr {$x - $width / 2}] [$core xMin] [expr {[$core xMax] - $width}]])}] \
    [expr {int([clamp [expr {$y - $height / 2}] [$core yMin] [expr {[$core yMax] - $height}]])}]
  $inst setPlacementStatus PLACED
}

# Present cells are LOCKED while the new ones are legalized into the free sites around them.
proc legalize_new {} {
  detailed_placement
}

# The new cells are spread from their first places into the free sites around them, the present
# cells staying where they are.
global_placement -skip_initial_place -density $::feco(density) -skip_io
legalize_new

# nets carrying one signal through buffers, from the top of its buffer tree down
proc buffer_tree {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [input_pins $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}
proc free_slots {net} {
  return [expr {$::feco(max_fanout) - [llength [input_pins $net]]}]
}
proc distance {net x y} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 1e12
  }
  lassign [centre [$driver getInst]] dx dy
  return [expr {abs($dx - $x) + abs($dy - $y)}]
}
proc mean_place {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Loads on a net of the tree that passes nearest, within its free slots. Where the loads are more
# than the slots, they are grouped by place behind new buffers, level by level.
proc hang {loads tree kind master {min_levels 0}} {
  set pending {}
  foreach iterm $loads {
    lappend pending [list $iterm {*}[centre [$iterm getInst]]]
  }
  set slots {}
  foreach net $tree {
    set free [free_slots $net]
    if {$free > 0} {
      lappend slots [list $net $free]
    }
  }
  set total 0
  foreach slot $slots {
    incr total [lindex $slot 1]
  }
  # A tree without a free slot gives up the present load nearest the new ones, which then goes
  # behind the new buffers with them.
  if {$total == 0} {
    lassign [mean_place $loads] x y
    set best ""
    foreach net $tree {
      foreach iterm [input_pins $net] {
        if {[is_buffer [$iterm getInst]] && [[[$iterm getInst] findITerm X] getNet] in $tree} {
          continue
        }
        lassign [centre [$iterm getInst]] load_x load_y
        set d [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$best eq "" || $d < [lindex $best 2]} {
          set best [list $iterm $net $d]
        }
      }
    }
    if {$best eq ""} {
      error "the $kind tree of [llength $tree] nets has no load to give up for [llength $pending] new ones"
    }
    lassign $best iterm net
    touch $net
    $iterm disconnect
    lappend pending [list $iterm {*}[centre [$iterm getInst]]]
    lappend ::given_up "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] from [plain [$net getName]]"
    set slots [list [list $net 1]]
    set total 1
  }
  set buffers {}
  set level 0
  while {[llength $pending] > $total || $level < $min_levels} {
    incr level
    set groups [expr {int(ceil([llength $pending] / double($::feco(max_fanout))))}]
    set rows [expr {int(ceil(sqrt($groups)))}]
    set pending [lsort -real -index 2 $pending]
    set per_row [expr {int(ceil([llength $pending] / double($rows)))}]
    set next {}
    for {set row 0} {$row < $rows} {incr row} {
      set strip [lsort -real -index 1 [lrange $pending [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]]
      for {set k 0} {$k < [llength $strip]} {incr k $::feco(max_fanout)} {
        set group [lrange $strip $k [expr {$k + $::feco(max_fanout) - 1}]]
        set members {}
        foreach item $group {
          lappend members [lindex $item 0]
        }
        lassign [mean_place $members] x y
        set name [next_name $kind]
        set buffer [add_cell $master $name $x $y]
        set net [new_net ${name}_net]
        [$buffer findITerm X] connect $net
        foreach iterm $members {
          connect $iterm $net
        }
        lappend buffers $name
        lappend next [list [$buffer findITerm A] $x $y]
      }
    }
    set pending $next
  }
  # nearest free slot first, the farthest load choosing first
  foreach item $pending {
    lassign $item iterm x y
    set best ""
    foreach slot $slots {
      lassign $slot net free
      if {$free <= 0} {
        continue
      }
      set d [distance $net $x $y]
      if {$best eq "" || $d < [lindex $best 1]} {
        set best [list $net $d]
      }
    }
    if {$best eq ""} {
      error "no free slot for [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] on the $kind tree"
    }
    set net [lindex $best 0]
    connect $iterm $net
    set index [lsearch -exact -index 0 $slots $net]
    lset slots $index 1 [expr {[lindex $slots $index 1] - 1}]
  }
  return $buffers
}

# inputs that took a register's output where its net had no slot left move to the nearest net of
# the same buffer tree with a free slot, or behind a new buffer
set taps {}
set given_up {}
dict for {port net} $fed {
  if {[free_slots $net] >= 0} {
    continue
  }
  set pins {}
  foreach iterm [patch_pins_of $port] {
    $iterm disconnect
    lappend pins $iterm
  }
  lappend taps {*}[hang $pins [buffer_tree $net] tap sg13g2_buf_2]
}

# reset of the new registers, on the core reset's tree
set reset_pins {}
foreach iterm [patch_pins_of rst_n] {
  lappend reset_pins $iterm
}
set reset_tree [buffer_tree [pin_net [register $::feco(core_reset_register)] RESET_B]]
set reset_buffers [hang $reset_pins $reset_tree reset sg13g2_buf_4 1]

# clock groups: leaves of at most leaf_size registers by place, each on a tree net whose arrival
# lands them in the present register window
set tree_nets [dict create]
set queue [list [list [[$block findBTerm $::floorplan(clock_pin)] getNet] clk]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net root
  if {[dict exists $tree_nets [$net getName]]} {
    continue
  }
  set leaf 0
  set below {}
  foreach iterm [input_pins $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match $::clock(gate_masters) $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set name [plain [$inst getName]]
      lappend below [list [[$inst findITerm GCLK] getNet] [expr {$name in {u_clocks.u_gate_ch0.u_cell u_clocks.u_gate_ch1.u_cell} ? $name : "gated"}]]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend below [list [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet] $root]
    } else {
      set leaf 1
    }
  }
  dict set tree_nets [$net getName] [list $net $root $leaf]
  foreach next $below {
    if {[lindex $next 0] ne "NULL"} {
      lappend queue $next
    }
  }
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc clusters {insts size} {
  set items {}
  foreach inst $insts {
    lappend items [list $inst {*}[centre $inst]]
  }
  set count [expr {int(ceil([llength $items] / double($size)))}]
  set rows [expr {int(ceil(sqrt($count)))}]
  set items [lsort -real -index 2 $items]
  set per_row [expr {int(ceil([llength $items] / double($rows)))}]
  set per_row [expr {int(ceil($per_row / double($size))) * $size}]
  set groups {}
  for {set start 0} {$start < [llength $items]} {incr start $per_row} {
    set strip [lsort -real -index 1 [lrange $items $start [expr {$start + $per_row - 1}]]]
    for {set k 0} {$k < [llength $strip]} {incr k $size} {
      set group {}
      foreach item [lrange $strip $k [expr {$k + $size - 1}]] {
        lappend group [lindex $item 0]
      }
      lappend groups $group
    }
  }

  # a few rounds of nearest centre, each centre taking at most size registers
  for {set round 0} {$round < 8} {incr round} {
    set centres {}
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $group {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    set pairs {}
    foreach item $items {
      lassign $item inst x y
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        lappend pairs [list $inst $index [expr {abs($x - $cx) + abs($y - $cy)}]]
        incr index
      }
    }
    set taken {}
    set next [lrepeat [llength $centres] {}]
    foreach pair [lsort -real -index 2 $pairs] {
      lassign $pair inst index d
      if {[dict exists $taken $inst] || [llength [lindex $next $index]] >= $size} {
        continue
      }
      dict set taken $inst 1
      lset next $index [concat [lindex $next $index] [list $inst]]
    }
    set groups {}
    foreach group $next {
      if {[llength $group]} {
        lappend groups $group
      }
    }
  }
  return $groups
}

set tree_cells {}

# candidate tree nets for a branch: above the leaves, on the branch's own clock, with a free slot,
# nearest first
proc candidates {root x y} {
  set found {}
  dict for {name item} $::tree_nets {
    lassign $item net net_root leaf
    if {$leaf || $net_root ne $root || [free_slots $net] <= 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[regexp {^(clk_trunk_|sram_clk_)} [plain [[$driver getInst] getName]]]} {
      continue
    }
    lappend found [list $net [distance $net $x $y]]
  }
  return [lrange [lsort -real -index 1 $found] 0 [expr {$::feco(candidates) - 1}]]
}
proc hang_clock {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}
proc unhang_clock {iterm} {
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}
proc pins_arrival {pins} {
  set values {}
  foreach iterm $pins {
    lappend values [arrival $iterm]
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# leaves, and gates for the gated groups, placed with their registers
set branches {}
foreach {group base port enable root} $::feco(groups) {
  set flops [dict get $new_registers $base]
  set index 0
  foreach cluster [clusters $flops $::feco(leaf_size)] {
    set pins {}
    foreach inst $cluster {
      lappend pins [$inst findITerm CLK]
    }
    lassign [mean_place $pins] x y
    set leaf_name "$::feco(prefix)_clk_${group}_leaf_$index"
    set leaf [add_cell $::feco(leaf_master) $leaf_name $x $y]
    set leaf_net [new_net "$::feco(prefix)_clk_${group}_$index"]
    [$leaf findITerm X] connect $leaf_net
    foreach iterm $pins {
      $iterm connect $leaf_net
    }
    lappend tree_cells $leaf_name
    set top $leaf
    set pin A
    if {$enable ne ""} {
      set gate_name "$::feco(prefix)_clk_${group}_gate_$index"
      set gate [add_cell $::feco(gate_master) $gate_name $x $y]
      set gated_net [new_net "$::feco(prefix)_gclk_${group}_$index"]
      [$gate findITerm GCLK] connect $gated_net
      [$leaf findITerm A] connect $gated_net
      connect [$gate findITerm GATE] [dict get $enable_nets $enable]
      lappend tree_cells $gate_name
      set top $gate
      set pin CLK
    }
    lappend branches [list $group $index $top $pin $root $x $y $pins]
    incr index
  }
}
legalize_new

# Each branch tries the nearest tree nets in turn, with the wires estimated from placement, and
# takes the one that lands its registers nearest the present registers' median, measured the same
# way, counting as a miss too the delay that the branch's load adds to the present loads of the
# net. A far net or a high one can land the registers on the median and still slow the leaves
# already on it, which set the skew. The branches are hung one after the other, so that each sees
# the load of those before it.
estimate_parasitics -placement
set estimated {}
foreach item [flow_registers $::clock(gate_masters)] {
  lappend estimated [arrival [lindex $item 0]]
}
set target [median $estimated]
set clock_lines [format "clock target %.3f ns, the present registers' median on placement wires\n" $target]
proc loads_arrival {net {left_out ""}} {
  set latest 0.0
  foreach iterm [input_pins $net] {
    if {$iterm ne $left_out} {
      set latest [expr {max($latest, [arrival $iterm])}]
    }
  }
  return $latest
}
foreach branch $branches {
  lassign $branch group index top pin root x y pins
  set iterm [$top findITerm $pin]
  set best ""
  foreach candidate [candidates $root $x $y] {
    lassign $candidate net d
    set before [loads_arrival $net]
    hang_clock $iterm $net
    estimate_parasitics -placement
    lassign [pins_arrival $pins] mean latest
    set slowed [expr {max(0.0, [loads_arrival $net $iterm] - $before)}]
    unhang_clock $iterm
    estimate_parasitics -placement
    set miss [expr {abs($mean - $target) + $slowed}]
    if {$best eq "" || $miss < [lindex $best 2]} {
      set best [list $net $d $miss $mean $latest $slowed]
    }
  }
  if {$best eq ""} {
    error "no tree net under $root has a free slot for branch $group $index"
  }
  lassign $best net d miss mean latest slowed
  hang_clock $iterm $net
  touch $net
  append clock_lines [format "clock %-6s leaf %d: %d registers, %s on %s (%.1f um away), registers at %.3f ns mean, %.3f ns latest, present loads %.3f ns later (placement wires)\n" \
    $group $index [llength $pins] [plain [$top getName]] [plain [$net getName]] [um $d] $mean $latest $slowed]
}
append summary $clock_lines

# gate enables with more loads than slots
dict for {enable net} $enable_nets {
  if {[free_slots $net] < 0} {
    set pins {}
    foreach iterm [input_pins $net] {
      if {[dict exists $added [plain [[$iterm getInst] getName]]]} {
        $iterm disconnect
        lappend pins $iterm
      }
    }
    lappend taps {*}[hang $pins [buffer_tree $net] tap sg13g2_buf_2]
  }
}

# scan: the new registers, and the new gates' test enable
set scan_en_pins {}
dict for {base insts} $new_registers {
  foreach inst $insts {
    lappend scan_en_pins [$inst findITerm SCE]
  }
}
foreach name $tree_cells {
  set inst [dict get $added $name]
  if {[[$inst getMaster] getName] eq $::feco(gate_master)} {
    lappend scan_en_pins [$inst findITerm SCE]
  }
}
set scan_en_tree [buffer_tree [[$block findBTerm $::scan(enable_port)] getNet]]
set scan_en_buffers [hang $scan_en_pins $scan_en_tree scan_en $::scan(enable_buffer) 1]

# chains, followed from each scan input through flops, buffers and lockup latches
proc next_links {net {parity 0} {depth 0}} {
  set found {}
  if {$depth > 6} {
    return $found
  }
  foreach iterm [input_pins $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" && $parity == 0} {
      lappend found [list flop $inst $iterm]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
      lappend found {*}[next_links [[$inst findITerm X] getNet] $parity [expr {$depth + 1}]]
    } elseif {[string match sg13g2_inv_* $master] && $pin eq "A"} {
      lappend found {*}[next_links [[$inst findITerm Y] getNet] [expr {1 - $parity}] [expr {$depth + 1}]]
    } elseif {$master eq $::scan(lockup_master) && $pin eq "D" && $parity == 0} {
      lappend found [list lockup $inst $iterm]
    }
  }
  return $found
}
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return clk
    }
    set source [$driver getInst]
    if {[string match $::scan(axi_clock_gate) [plain [$source getName]]]} {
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
set chains {}
for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
  set net [[$block findBTerm "$::scan(in_port)\[$chain\]"] getNet]
  set flops {}
  set links {}
  set previous ""
  while {1} {
    set next [next_links $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "chain $chain branches after [plain [$net getName]]"
    }
    lassign [lindex $next 0] kind inst iterm
    if {$kind eq "flop"} {
      if {$previous ne ""} {
        lappend links [list $previous $inst $iterm]
      }
      lappend flops $inst
      set previous $inst
    } else {
      set previous ""
    }
    set net [[$inst findITerm Q] getNet]
  }
  set out_net [[$block findBTerm "$::scan(out_port)\[$chain\]"] getNet]
  if {[lsearch -exact [buffer_tree $net] $out_net] < 0} {
    error "chain $chain ends at [plain [$net getName]] after [llength $flops] flops, short of $::scan(out_port)\[$chain\]"
  }
  lappend chains [list $flops $links]
}
set lengths {}
set total 0
foreach item $chains {
  lappend lengths [llength [lindex $item 0]]
  incr total [llength [lindex $item 0]]
}
set new_flops {}
dict for {base insts} $new_registers {
  lappend new_flops {*}$insts
}
append summary "chains before: lengths $lengths\n"

# A link takes new flops only between two clk registers, so no lockup latch is needed. Each chain
# ends within one flop of the others; every new flop goes to the chain that passes nearest,
# the flops with most to lose choosing first.
# the shortest chain takes the next flop, so the spread of lengths is no wider than before
set quota [lrepeat $::scan(chains) 0]
set remaining [llength $new_flops]
set current $lengths
while {$remaining > 0} {
  set shortest 0
  for {set chain 1} {$chain < $::scan(chains)} {incr chain} {
    if {[lindex $current $chain] < [lindex $current $shortest]} {
      set shortest $chain
    }
  }
  lset current $shortest [expr {[lindex $current $shortest] + 1}]
  lset quota $shortest [expr {[lindex $quota $shortest] + 1}]
  incr remaining -1
}
set eligible {}
for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
  set usable {}
  foreach link [lindex $chains $chain 1] {
    lassign $link from to iterm
    if {[clock_domain $from] eq "clk" && [clock_domain $to] eq "clk"} {
      lassign [centre $from] x1 y1
      lassign [centre $to] x2 y2
      lappend usable [list $link [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    }
  }
  lappend eligible $usable
}
proc nearest_link {usable x y} {
  set best ""
  foreach item $usable {
    lassign $item link lx ly
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $link $d]
    }
  }
  return $best
}
set choices {}
foreach inst $new_flops {
  lassign [centre $inst] x y
  set options {}
  for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
    lappend options [list $chain {*}[nearest_link [lindex $eligible $chain] $x $y]]
  }
  lappend choices [list $inst [lsort -real -index 2 $options]]
}
set insertions {}
set left $quota
while {[llength $choices]} {
  # regret: the gap between a flop's best chain with room and its next
  set pick ""
  set index 0
  foreach choice $choices {
    lassign $choice inst options
    set open {}
    foreach option $options {
      if {[lindex $left [lindex $option 0]] > 0} {
        lappend open $option
      }
    }
    set regret [expr {[llength $open] > 1 ? [lindex $open 1 2] - [lindex $open 0 2] : 1e12}]
    if {$pick eq "" || $regret > [lindex $pick 1]} {
      set pick [list $index $regret [lindex $open 0]]
    }
    incr index
  }
  lassign $pick index regret option
  lassign $option chain link d
  set inst [lindex $choices $index 0]
  set choices [lreplace $choices $index $index]
  lset left $chain [expr {[lindex $left $chain] - 1}]
  dict lappend insertions [[lindex $link 1] getName] [list $inst $link $chain $d]
}

# stitch: the new flops of a link go in ahead of its far flop, ordered from the near one
set scan_lines ""
set longest_detour 0.0
dict for {to_name items} $insertions {
  set link [lindex $items 0 1]
  lassign $link from to to_pin
  lassign [centre $from] fx fy
  set ordered {}
  foreach item $items {
    set inst [lindex $item 0]
    lassign [centre $inst] x y
    lappend ordered [list $inst [expr {abs($x - $fx) + abs($y - $fy)}]]
    set longest_detour [expr {max($longest_detour, [lindex $item 3])}]
  }
  set ordered [lsort -real -index 1 $ordered]
  set feed_net [$to_pin getNet]
  touch $feed_net
  $to_pin disconnect
  foreach item $ordered {
    set inst [lindex $item 0]
    [$inst findITerm SCD] connect $feed_net
    set feed_net [[$inst findITerm Q] getNet]
    touch $feed_net
  }
  $to_pin connect $feed_net
  append scan_lines [format "scan chain %d: %d new flops between %s and %s\n" [lindex $items 0 2] [llength $items] \
    [plain [$from getName]] [plain [$to getName]]]
}
set lengths_after {}
set index 0
foreach length $lengths {
  lappend lengths_after [expr {$length + [lindex $quota $index]}]
  incr index
}
append summary "chains after: lengths $lengths_after, longest distance from a new flop to its link [format %.1f [um $longest_detour]] um\n"

# legalize what the clock, reset, scan and taps added
legalize_new

# Every present cell and net is dont_touch, so that repair works on what the ECO adds alone.
foreach inst [$block getInsts] {
  if {![dict exists $added [plain [$inst getName]]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [dict exists $start_nets [plain [$net getName]]]} {
    $net setDoNotTouch 1
  }
}

# repairs on what the ECO added
proc note_added {before reason} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain [$inst getName]]
    if {![dict exists $before $name] && ![dict exists $::added $name] && [[$inst getMaster] getName] ni $::route(fill_cells)} {
      set new_name [next_name $reason]
      $inst rename [escaped $new_name]
      dict set ::added $new_name $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          touch [$iterm getNet]
        }
      }
    }
  }
}
set before [cell_state]
estimate_parasitics -placement
repair_design
note_added $before electrical
set before [cell_state]
repair_timing -setup -skip_pin_swap
note_added $before setup
set before [cell_state]
repair_timing -hold -hold_margin $::feco(hold_margin)
note_added $before hold
legalize_new

proc clear_and_route {} {
  foreach name [dict keys $::touched] {
    set net [[ord::get_db_block] findNet [escaped $name]]
    if {$net eq "NULL"} {
      dict unset ::touched $name
      continue
    }
    dict set ::touched $name $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  file delete -force $::reports/feco_drc.rpt
  detailed_route -bottom_routing_layer $::route(bottom_layer) -top_routing_layer $::route(top_layer) \
    -output_drc $::reports/feco_drc.rpt
}
clear_and_route

# hold and setup on the extracted wires, once more if either misses
set rounds 1
for {set round 2} {$round <= $::feco(rounds)} {incr round} {
  read_extraction round$round
  append summary [flow_timing_line "round [expr {$round - 1}]" $::route(corners)]
  set worst_hold 1e9
  set worst_setup 1e9
  foreach corner $::route(corners) {
    set worst_hold [expr {min($worst_hold, [sta::worst_slack -min -scene $corner])}]
    set worst_setup [expr {min($worst_setup, [sta::worst_slack -max -scene $corner])}]
  }
  set ::touched {}
  global_route -start_incremental
  if {$worst_hold >= $::feco(hold_margin) && $worst_setup >= 0} {
    global_route -end_incremental
    break
  }
  set before [cell_state]
  repair_timing -setup -skip_pin_swap
  note_added $before setup
  set before [cell_state]
  repair_timing -hold -hold_margin $::feco(hold_margin)
  note_added $before hold
  legalize_new
  clear_and_route
  incr rounds
}

# antennas of the routed nets
for {set pass 0} {$pass < $::feco(antenna_rounds)} {incr pass} {
  if {[check_antennas -report_file $reports/feco_antenna.rpt] == 0} {
    break
  }
  set ::touched {}
  global_route -start_incremental
  set before [cell_state]
  repair_antennas $::route(diode) -ratio_margin $::route(antenna_margin)
  note_added $before antenna
  legalize_new
  clear_and_route
}
set antenna_nets [check_antennas -report_file $reports/feco_antenna.rpt]
foreach inst $locked_cells {
  $inst setPlacementStatus PLACED
}
filler_placement $::route(fill_cells)
global_connect
check_placement -verbose

# the present cells keep master, place and orientation, unless listed as moved
set end_cells [cell_state]
set moved {}
set resized {}
set removed {}
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name]} {
    lappend removed $name
    continue
  }
  set now [dict get $end_cells $name]
  if {[lindex $now 0] ne [lindex $state 0]} {
    lappend resized $name
  }
  if {[lrange $now 1 3] ne [lrange $state 1 3]} {
    lappend moved $name
  }
}
foreach name $moved {
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set ever_touched [plain [[$iterm getNet] getName]] 1
    }
  }
}
if {[llength $resized] || [llength $removed]} {
  error "present cells changed: resized [llength $resized] [lrange $resized 0 9], removed [llength $removed] [lrange $removed 0 9]"
}
if {[llength [flow_banned_cells]]} {
  error "[llength [flow_banned_cells]] banned cells: [lrange [flow_banned_cells] 0 9]"
}
flow_check_supply

flow_hook feco
flow_save final
write_def $::flow(build)/final.def
write_verilog -remove_cells $::route(fill_cells) $::flow(build)/final.v

# views for the GDS stream, with the updated kit's LEFs
set views [open $::flow(build)/gds_inputs.txt w]
puts $views "top $::flow(design)"
puts $views "lyt $::kit(lyt)"
puts $views "map $::kit(layer_map)"
foreach lef [concat [list $::kit(tech_lef) $::kit(cell_lef)] [lmap macro $::kit(macros) {set ::kit(lef,$macro)}]] {
  puts $views "lef $lef"
}
foreach gds [concat [list $::kit(cell_gds)] [lmap macro $::kit(macros) {set ::kit(gds,$macro)}]] {
  puts $views "gds $gds"
}
close $views

# the chains as they now run, for the shift simulation
set list_file [open $::flow(build)/scan_chains.txt w]
for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
  set net [[$block findBTerm "$::scan(in_port)\[$chain\]"] getNet]
  set lines {}
  set count 0
  set domain clk
  while {1} {
    set next [next_links $net]
    if {[llength $next] != 1} {
      break
    }
    lassign [lindex $next 0] kind inst iterm
    if {$kind eq "flop"} {
      set domain [clock_domain $inst]
      incr count
    }
    lappend lines "  $kind [plain [$inst getName]] $domain"
    set net [[$inst findITerm Q] getNet]
  }
  puts $list_file "chain $chain $::scan(in_port)\[$chain\] $::scan(out_port)\[$chain\] $count"
  puts $list_file [join $lines \n]
}
close $list_file

# timing on the final extraction
read_extraction final
append summary [flow_timing_line final $::route(corners)]

# the change, one line a cell or net
set output [open $::flow(build)/feco_changes.tsv w]
puts $output [join {kind name master x_um y_um detail} \t]
foreach name [lsort [dict keys $added]] {
  set inst [$block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    dict unset added $name
    continue
  }
  dict set added $name $inst
  lassign [$inst getLocation] x y
  set kind added
  set detail [regsub {_\d+$} [regsub "^$::feco(prefix)_" $name {}] {}]
  if {[lsearch -exact $tree_cells $name] >= 0} {
    set kind tree
    set clock_pin [expr {[[$inst getMaster] getName] eq $::feco(gate_master) ? "CLK" : "A"}]
    set detail [format "input arrival %.3f ns" [arrival [$inst findITerm $clock_pin]]]
  } elseif {[[$inst getMaster] isSequential]} {
    set kind register
    set detail [format "clock arrival %.3f ns" [arrival [$inst findITerm CLK]]]
  }
  puts $output [join [list $kind $name [[$inst getMaster] getName] [format %.3f [um $x]] [format %.3f [um $y]] $detail] \t]
}
foreach name $moved {
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  lassign [dict get $start_cells $name] master start_x start_y
  puts $output [join [list moved $name $master [format %.3f [um $x]] [format %.3f [um $y]] \
    [format "from %.3f %.3f" [um $start_x] [um $start_y]]] \t]
}
foreach cell $::feco(metal_spares) {
  set state [expr {[lsearch -exact $freed $cell] >= 0 ? "freed" : "spare tie, serving spare inputs only"}]
  set inst [find_inst $cell]
  lassign [$inst getLocation] x y
  puts $output [join [list spare $cell [[$inst getMaster] getName] [format %.3f [um $x]] [format %.3f [um $y]] $state] \t]
}
foreach line $reverted {
  puts $output [join [list reverted [lindex $line 0] - - - [lrange $line 1 end]] \t]
}
foreach line $given_up {
  puts $output [join [list behind_tap [lindex $line 0] - - - [lrange $line 1 end]] \t]
}
foreach name [lsort [dict keys $ever_touched]] {
  set net [$block findNet [escaped $name]]
  if {$net ne "NULL" && [dict exists $start_nets $name]} {
    puts $output [join [list rerouted $name - - - "[llength [$net getITerms]] pins"] \t]
  }
}
foreach item [split [string trim $scan_lines] \n] {
  puts $output [join [list chain [lindex $item 2] - - - [lrange $item 3 end]] \t]
}
close $output

set kinds {}
dict for {name inst} $added {
  dict incr kinds [regsub {_\d+$} [regsub "^$::feco(prefix)_" $name {}] {}]
}
append summary "cells added [dict size $added], tree cells [llength $tree_cells], reset buffers [llength $reset_buffers], scan enable buffers [llength $scan_en_buffers], tap buffers [llength $taps]\n"
append summary "present cells moved to make room [llength $moved]\n"
append summary "metal revision taken back: [join $reverted {; }]; freed $freed\n"
append summary "present loads behind new tap buffers [llength $given_up]: [join $given_up {; }]\n"
set rerouted 0
set routed_new 0
dict for {name flag} $ever_touched {
  if {[$block findNet [escaped $name]] eq "NULL"} {
    continue
  }
  if {[dict exists $start_nets $name]} {
    incr rerouted
  } else {
    incr routed_new
  }
}
append summary "present nets rerouted $rerouted, new nets routed $routed_new\n"
append summary $scan_lines
append summary [flow_clock_summary [flow_registers $::clock(gate_masters)] [flow_sram_clock_pins $::clock(sram_pins)] \
  $::clock(neighbour_radius) $reach]
set violations [flow_router_violations $reports/feco_drc.rpt]
append summary "rounds $rounds, router violations $violations, antenna nets $antenna_nets\n"
append summary [format "slew violations %d, capacitance violations %d, fanout violations %d (start %d in all)\n" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count] $start_electrical]
puts $summary
flow_report feco_summary.rpt $summary

foreach corner $::route(corners) {
  report_checks -path_delay max -scenes $corner -group_path_count $::route(worst_paths) -sort_by_slack -digits 3 \
    > $reports/feco_setup_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count $::route(worst_paths) -sort_by_slack -digits 3 \
    > $reports/feco_hold_paths_$corner.rpt
}
