# Taps and power grid

source flow/load.tcl
read_db $build/pins.odb

# Insert taps
# Rows stop one halo short of every macro. Taps stand at most 25 um apart in a row, under the 30 um rule,
# and every row piece in a bank channel gets its own.
set halo 2.16
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Cell rails on M1 and M2, M5 and M6 straps over the whole core (macros included), M8 and M9 straps above.
# M9 straps are the block's supply pins. pdngen joins strap layers only through straps on the layer between,
# so sparse M7 straps under the M8 ones carry the vias from M6 to M8.
# M8 and M9 carry the current from the bump feed points, 40 um apart for each rail, to the straps below, and
# the drop spreading out from each point grows with their sheet resistance. Each rail has a strap of 1.8 um
# (under the layers' 2.0 um limit and the 1.805 um width that asks for more cuts) every 10 um, 18% of each
# layer: in run 015, 1.6 um every 20 um (8%) gave a drop of 6.47% on VDD and 3.10% on VSS against 3%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 20.0 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 3.2 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 3.2 -pitch 10.0 -offset 4.0

# Connect the core grid
# Vias from M6 to M7 and from M8 to M9 are spaced apart, because the default arrays break the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Connect the macros
# The macros' supply pins are M4 stripes, reached by the M5 straps that cross them.
set masters {}
foreach inst [find_macros] {
  dict set masters [[$inst getMaster] getName] 1
}
define_pdn_grid -name macros -macro -cells [dict keys $masters] -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check every supply pin
check_supplies

write_db $build/grid.odb
