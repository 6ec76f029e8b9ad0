# ---------------------------------------------------------------------------
# pdn.tcl : power grid, M1 rails to M7 supply pins
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# M7 straps are the block's supply pins, so the chip grid lands anywhere on
# the block.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's DRC deck wants 45 nm between V6 cuts, more than the LEF's
# spacing that pdngen follows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------
# M5 straps run across every macro and join its M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram7_128x64 fakeram7_64x256} -halo {2 2 2 2}
add_pdn_stripe  -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
