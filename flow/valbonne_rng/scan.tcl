source [file dirname [info script]]/setup.tcl
flow_settings scan

flow_load 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

# synchronizer first stages
array set twin $::scan(swap)
set first_stages {}
foreach pattern $::scan(synchronizers) {
  set group {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [info exists twin([[$inst getMaster] getName])]} {
      lappend group $inst
    }
  }
  foreach inst $group {
    set q [pin_net $inst Q]
    foreach other $group {
      if {$other ne $inst && $q ne "" && [pin_net $other D] eq $q} {
        lappend first_stages [$inst getName]
      }
    }
  }
}
if {[llength $first_stages] == 0} {
  error "no synchronizer first stage found for $::scan(synchronizers)"
}

# Swap each flop for its scan twin by making a new instance under the old name, because the
# database keeps the master only when both have the same pins.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists twin($master)] || [$inst getName] in $first_stages} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin($master)] $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

# Clock gates that synthesis inferred have their test enable tied low, which would stop the
# clock of their registers in shift. They are moved to scan_en, whose tree is built later.
set enable_net [[$block findBTerm $::scan(enable_port)] getNet]
set opened_gates 0
foreach inst [$block getInsts] {
  if {![string match $::scan(gate_masters) [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm $::scan(gate_test_pin)]
  set net [$enable getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      $enable connect $enable_net
      incr opened_gates
      break
    }
  }
}

set report "scan flops $swapped\nplain first stages [llength $first_stages]\nclock gates moved to scan enable $opened_gates\n"
foreach name $first_stages {
  append report "  $name\n"
}
puts $report
flow_report scan_swap.rpt $report

flow_hook scan
flow_save 2_scan
