# Top power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and M5 straps for the top's own rows, M6 and M7 over the whole core, and the chip grid on M8 and M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35

# Add one M6 pair across the rows above the sub-banks
# Those rows lie between the sub-banks' halo and the core edge, where the 5.4 um pitch puts
# no M6 pair, so their rails were fed only from the strip's ends (sign-top-3: 5.8% drop on
# VDD and 6.7% on VSS, at the clock buffers there).
source $::env(LEVEL_DIR)/list_outline.tcl
set outline [read_outline $::env(SOUTH_PIN_LIST)]
set strip_bottom [expr {[dict get $outline die_height] - 2 * [dict get $outline margin] \
  - [dict get $outline north_gap] + $::env(MACRO_HALO)}]
set core_height [expr {[dict get $outline die_height] - 2 * [dict get $outline margin]}]
set strip_offset [expr {($strip_bottom + $core_height) / 2.0 - 0.336}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 \
  -offset [format %.3f $strip_offset] -number_of_straps 1
# M7, M8 and M9 at the M6 pitch, since the partitions draw their whole current through them
# A probe of the floorplan with each partition's power from its own run and the M9 straps
# as the feed read 20.4 mV (VDD) and 18.8 mV (VSS) at the sub-banks' pins with M7 at 10.8 um
# and M8 and M9 at 21.6 um (sign-top-6b read 2.94% and 2.70%), and 12.7 and 12.2 mV with all
# three at 5.4 um. M7 carried 1.2% of the top's global routes (top-p6).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 5.4 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 5.4 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen's default, which breaks the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partitions' M5 strap pins to the M6 straps above them
# The grid's halo keeps the top's M5 straps that far from each partition. At the rows' own
# keep-out (MACRO_HALO) the straps stopped 0.25 um short of the first row's outer rail, so
# the rails at y 278.37 and 103.68 um had 12 and 11 vias along 563 um against 52 on the
# rails beside them (sign-top-5b: 6.29% drop on VDD and 13.85% on VSS there). At half the
# keep-out the straps run past that rail and over the empty band beside the partition.
set partition_halo [expr {$::env(MACRO_HALO) / 2.0}]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {tag_subbank data_path} \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M5 M6}
