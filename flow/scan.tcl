source [file dirname [info script]]/setup.tcl
read_db $build/2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# flop swap
# every DFFHQN becomes an LVT SDFH of the same drive, with SE on scan_en. SI stays open until
# the chains are stitched after global placement. the kit has no scan flop with an
# asynchronous set or reset, so any such flop left in the netlist stops the stage. odb swaps
# masters only between equal pin lists, so each flop is made again under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name] && ![regexp {^DFFHQNx[123]_} $name]} {
    error "[$inst getName] is a $name, which has no scan twin"
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
    continue
  }
  set flop [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $flop]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to SDFH"

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "[$inst getName] is left without scan"
  }
}

write_db $build/3_scan.odb
