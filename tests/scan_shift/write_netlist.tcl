set database [expr {[info exists ::env(SCAN_ODB)] ? $::env(SCAN_ODB) : "build/mamey_tex/4_place.odb"}]
set netlist [expr {[info exists ::env(SCAN_NETLIST)] ? $::env(SCAN_NETLIST) : "build/checks/scan_shift/netlist.v"}]

if {![file exists $database]} {
  puts "scan shift: no database $database"
  exit 1
}
read_db $database
file mkdir [file dirname $netlist]
write_verilog $netlist
puts "scan shift: wrote $netlist from $database"
