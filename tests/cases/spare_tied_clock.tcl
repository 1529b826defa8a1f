source flow/valbonne_rng/setup.tcl
source flow/valbonne_rng/settings/clock.tcl
source flow/valbonne_rng/settings/spares.tcl

flow_load 4_global_place
set block [ord::get_db_block]

# the fault: a spare flop whose clock pin is on its group's high tie
set flop [$block findInst $::spares(prefix)0_flop0]
set tie_net [$block findNet $::spares(prefix)0_high]
$tie_net setDoNotTouch 0
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect $tie_net
set name [flow_pin_name $clock_pin]

# the register query of release 1.1, which took every register whose clock pin has a net
proc net_registers {gate_masters} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match $gate_masters [$master getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend registers [list $pin {*}[flow_centre $inst]]
    }
  }
  return $registers
}

foreach register [net_registers $::clock(gate_masters)] {
  if {[lindex $register 0] eq $clock_pin} {
    puts "CASE net query takes $name, arrival [get_property [get_pins $name] arrival_max_rise]"
  }
}
set taken 0
foreach register [flow_registers $::clock(gate_masters)] {
  if {[lindex $register 0] eq $clock_pin} {
    set taken 1
  }
}
puts "CASE clock query [expr {$taken ? "takes" : "leaves out"}] $name"
if {[catch {flow_late_arrival $clock_pin} message]} {
  puts "CASE arrival query stops: $message"
} else {
  puts "CASE arrival query returns $message"
}
