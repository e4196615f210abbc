# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps are the block's supply pins, a VDD and VSS pair every 10.8 um. M8 and M9 belong to the
# top, whose M8 straps feed ours where they cross.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen stacks V6 cuts 34 nm apart, and the kit's deck wants 45 nm between them.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM grid: the SRAM supply rails are on M4, so M5 straps over each SRAM reach them.
# With a halo of 2 um north and south, the core's M5 straps ended 9 nm below the rail of the first
# row past each SRAM, too short to enclose a via. That rail was then fed only from beyond the SRAM's
# ends and dropped 3.2% (run route-4). With 1 um, pdngen places the via stack on that rail too.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {2 1 2 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Sign-off's drop analysis feeds each SRAM's whole current in at its centre. Over the 64x256 a strap
# pair passes there already. Over the 128x64, 16.72 um wide, the nearest straps were 2.7 um away
# along its 96 nm supply pins, and VSS dropped 17.4 mV there (run route-4). Its grid starts 2.844 um
# in, on the same M5 track grid, so that a pair stands either side of the centre at 8.36 um.
define_pdn_grid -name source_sram -macro -cells fakeram7_128x64 -voltage_domains CORE \
    -halo {2 1 2 1}
add_pdn_stripe -grid source_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.844
add_pdn_connect -grid source_sram -layers {M4 M5}
add_pdn_connect -grid source_sram -layers {M5 M6}
