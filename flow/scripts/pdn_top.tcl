# fec_top power grid: rails to M9, the partitions joined from M6

source [file join [file dirname [info script]] load.tcl]
load_stage [file join $build_dir 2_floorplan.odb]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid and mesh
# M8 and M9 carry only power. The supplies are fed at the bumps, on the M9
# straps. Each rail has an M8 and an M9 strap every 6.25 um. The north
# strip's elastic store memories reach up to 54 um north of the last row of
# VSS bumps, and their current reaches it across M8 and down the M9 straps:
# with a strap every 12.5 um the drop at the west memory read 2.7% on VSS
# (the own analysis of run clean-9's routed top with every memory at its
# Liberty power, as sign-off's ir check reads it), with the M9 straps alone
# doubled 1.8%, and with both layers doubled 1.3%. A 16 um bump pad covers
# two or three straps of its rail. pdngen's default via arrays break the
# deck's cut spacing above M5, hence the cut pitches on M6 to M7 and M8 to
# M9.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 0.8 -pitch 6.25 -offset 2.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 0.8 -pitch 6.25 -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are the M5 straps. The top's M6 straps cross them.
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells fec_port -halo {0 0 0 0}
add_pdn_connect -grid partition_grid -layers {M5 M6}

# Elastic store memories
# Each draws some 10 mA through its M4 stripes. The core straps, 5.4 um
# apart, crossed an 8.36 um memory with one or two straps a net and left it
# at 2.9% of drop. With M5 straps of its own every 2.16 um it still read
# 2.2%, most of it in the M6 straps that carried the current sideways from
# the M7 straps 10.8 um apart. The memories get M5 and M7 straps of their
# own every 2.16 um, joined to the core's M6 and M8 straps.
define_pdn_grid -name memory_grid -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0 0 0 0}
add_pdn_stripe -grid memory_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid memory_grid -layer M7 -width 0.288 -spacing 0.256 -pitch 2.16 -offset 0.3
add_pdn_connect -grid memory_grid -layers {M4 M5}
add_pdn_connect -grid memory_grid -layers {M5 M6}
add_pdn_connect -grid memory_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memory_grid -layers {M7 M8}

pdngen
write_db [file join $build_dir 3_pdn.odb]
