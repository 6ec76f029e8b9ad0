# ---------------------------------------------------------------------------
# eco_z0_netlist.tcl : base netlist and cell places for the z0 ECO
# ---------------------------------------------------------------------------

set eco_dir $::env(ECO_Z0_DIR)
file mkdir $eco_dir

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

write_verilog $eco_dir/base.v

set file [open $eco_dir/base_places.txt w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $file "[$inst getName] $x $y"
}
close $file
puts "eco_z0: wrote $eco_dir/base.v and base_places.txt"
