# Hand-off constraints read against the final netlist

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# Read the constraints between markers, so that only their own warnings count
puts "sdc: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "sdc: read $::env(HANDOFF_SDC)"
