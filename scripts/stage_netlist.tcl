# Netlist of a stage's database, without physical-only cells

foreach name {STAGE_DB STAGE_NETLIST} {
  if {![info exists ::env($name)]} {
    puts "stage netlist: $name is not set"
    exit 1
  }
}
if {![file isfile $::env(STAGE_DB)]} {
  puts "stage netlist: no database $::env(STAGE_DB)"
  exit 1
}
read_db $::env(STAGE_DB)
file mkdir [file dirname $::env(STAGE_NETLIST)]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_NETLIST)
