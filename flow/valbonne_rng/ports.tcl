set block [ord::get_db_block]
set db [ord::get_db]
set port_master [$db findMaster $::place(port_buffer)]
set core [$block getCoreArea]

proc port_label {name} {
  return [string trim [regsub -all {[^A-Za-z0-9_]+} $name _] _]
}

proc free_net_name {block name} {
  set candidate $name
  set suffix 0
  while {[$block findNet $candidate] ne "NULL"} {
    set candidate ${name}_[incr suffix]
  }
  return $candidate
}

proc is_port_buffer {bterm} {
  set net [$bterm getNet]
  if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    return 0
  }
  set iterm [lindex [$net getITerms] 0]
  set pin [expr {[$bterm getIoType] eq "INPUT" ? "A" : "X"}]
  return [expr {[[$iterm getInst] getName] eq "$::place(port_buffer_prefix)[port_label [$bterm getName]]"
    && [[$iterm getMTerm] getName] eq $pin}]
}

# port buffers
# Every switching port gets a buffer of its own beside its pin, and the port's net holds only the
# pin and that buffer. Logic that shared the net, scan inputs stitched onto it and a second port
# on it all move to the buffer's core side. The clock port is left out, because the tree stage
# starts its trunk with a buffer at the pin, and an input that nothing reads needs no buffer.
set inserted {}
set unread {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$name eq $::floorplan(clock_pin)} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 1} {
    lappend unread $name
    continue
  }
  if {[is_port_buffer $bterm]} continue

  set label [port_label $name]
  set buffer [odb::dbInst_create $block $port_master $::place(port_buffer_prefix)$label]
  set box [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  if {[$net getName] eq $name && [llength [$net getBTerms]] == 1} {
    set core_net [odb::dbNet_create $block [free_net_name $block port_net_$label]]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $core_net
    }
    set port_net $net
  } else {
    set other [$block findNet $name]
    if {$other ne "NULL"} {
      $other rename [free_net_name $block port_net_$label]
    }
    $bterm disconnect
    set port_net [odb::dbNet_create $block $name]
    $bterm connect $port_net
    set core_net $net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $core_net
  } else {
    [$buffer findITerm A] connect $core_net
    [$buffer findITerm X] connect $port_net
  }
  lappend inserted $name
}

# Repair, hold fixing and the ECO may resize nothing here and put no cell on a port's net.
set isolated 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name eq $::floorplan(clock_pin) || $name in $unread} {
    continue
  }
  if {![is_port_buffer $bterm]} {
    error "port $name is not isolated by its own buffer"
  }
  $net setDoNotTouch 1
  [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
  incr isolated
}

set report "port buffers inserted [llength $inserted], ports isolated $isolated\n"
append report "inputs read by nothing, left unbuffered [llength $unread]\n"
foreach name $unread {
  append report "  $name\n"
}
puts $report
flow_report ports.rpt $report
