# ----------------------------------------------------------------------------
# pdn.tcl    Power grid of tl_tile, rails to the M8 and M9 mesh
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layer_rc.tcl]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M8 and M9 carry the drop from the bumps across the tile, and at 0.4 ohm a
# square their metal sets most of it: 1.6 um straps at 10.8 um dropped 4.4%.
# The LEF allows them 2 um at most, 1 um apart over the die's length, so
# they stand 6 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east-west, so sparse M7 straps join them. The stock via
# arrays break the cut spacing of V6 (45 nm in the deck), V7 and V8: pitch them out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# The macros' supply pins run on M4 under the core grid's M5 straps, which
# pass over them; each grid adds the vias from M4 to M5.
define_pdn_grid -name data_ram -voltage_domains CORE -macro -cells fakeram7_256x256 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid data_ram -layers {M4 M5}

# A header store is only 8.4 um wide, so the core grid crosses it with one or
# two M5 straps of each net, and it dropped 10 mV more than the cells beside
# it. Its own straps stand 1.3 um in from both edges, clear of the pins.
define_pdn_grid -name hdr_ram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid hdr_ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.3
add_pdn_connect -grid hdr_ram -layers {M4 M5}
add_pdn_connect -grid hdr_ram -layers {M5 M6}
