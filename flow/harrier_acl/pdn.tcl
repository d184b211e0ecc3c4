# Top power grid. The spine and the strips have the cells' rails on M1 and M2 and straps on
# M5 and M6. Minimum-width M7 straps stand on the columns that the bus leaves to them, over
# the whole die, and reach the slices' M6 supply pins. An M8 and M9 mesh above carries most
# of the current, and its M9 straps are the block's supply pins.
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 columns
# Every unit of groups has VDD in its first group and VSS in its middle one. M7 allows only
# 32, 160 and 288 nm, and a wider strap would not fit between the reserved tracks.
set bus [bus_columns $block 1]
set unit [dict get $bus unit]
set group_pitch [dict get $bus group_pitch]
set m7_width 0.032
set m7_pitch [expr {$unit * $group_pitch}]
set m7_spacing [expr {$unit / 2 * $group_pitch - $m7_width}]

# cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The edge pins are 0.4 um long on M4. With the first M5 strap at 0.3 um, the vias from
# the rails put M4 pads right at their inner ends (end-of-line markers against VDD), so
# the straps start 1.5 um in.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [dict get $bus vdd] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 14.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 14.4 -offset 2.0

# Vias: V6 and V7 cuts stand 78 nm apart and V8 cuts 114 nm, since the vias that the grid
# generator packs tighter break the cut spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices: their M6 supply pins join the M7 straps
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $::env(TOP_SLICE_MASTER) \
  -orient {R0 MX} -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: their M4 supply stripes join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(TOP_SRAM_MASTER) \
  -orient {R0 MY} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

utl::info FLW 949 [format "grid: M7 straps of %.3f um, VDD every %.3f um from x %.3f, VSS %.3f um\
 to the east of each" $m7_width $m7_pitch [dict get $bus vdd] [expr {$unit / 2 * $group_pitch}]]
