# ---------------------------------------------------------------------------
# pins.tcl : pin sides and ranges
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set plan  [macro_plan]

# Edges of the macros that bound the pin ranges
lassign [dict get $plan u_lane0.u_bank_b1.u_macro] bank_x
lassign [dict get $plan u_bdt.u_row_hi.u_macro] tree_x tree_hi_y
lassign [dict get $plan u_bdt.u_row_lo.u_macro] - tree_lo_y
set bank_master [[find_macro fakeram7_128x64 u_lane0.u_bank_b1.u_macro] getMaster]
set tree_master [[find_macro fakeram7_64x256 u_bdt.u_row_lo.u_macro] getMaster]
set bank_east   [um [expr {$bank_x + [$bank_master getWidth]}]]
set tree_west   [um $tree_x]
set tree_lo_top [um [expr {$tree_lo_y + [$tree_master getHeight]}]]
set tree_hi_bot [um $tree_hi_y]
set margin      $::macro_halo_um

# Track streams
set_io_pin_constraint -pin_names [port_names {trk0_* trk1_*}] -region left:*

# Jet seeds, north edge east of the lane-0 bank row
set_io_pin_constraint -pin_names [port_names jet_*] \
  -region top:[expr {$bank_east + $margin}]-[expr {$tree_west - $margin}]

# Decision stream, east edge between the tree macros
set_io_pin_constraint -pin_names [port_names dec_*] \
  -region right:[expr {$tree_lo_top + $margin}]-[expr {$tree_hi_bot - $margin}]

# Clock, reset and scan, south edge clear of the lane-1 bank channels
set_io_pin_constraint -pin_names [port_names {clk rst_n scan_*}] -region bottom:115-140
