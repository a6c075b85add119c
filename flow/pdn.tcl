source flow/load.tcl
read_views
read_design 2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$design eq "pcs_port"} {
    # CORE GRID
    # Rails on M1 and M2, straps on M5 and M6. The M6 straps are the partition's supply pins,
    # and the reserved M6 bands lie midway between them.
    define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_strap_pitch -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_strap_pitch -offset $pdn_strap_offset
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # SRAM GRID
    # The SRAM supply pins run on M4 across each macro. The core grid leaves the macros out, so
    # the SRAM grid draws its own M5 straps over them, fed from the M6 straps above.
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32 -halo [lrepeat 4 $macro_halo]
    add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_strap_pitch -offset 0.300
    add_pdn_connect -grid sram -layers {M4 M5}
    add_pdn_connect -grid sram -layers {M5 M6}

    # The elastic-buffer register files read and write every cycle (7 mW each) through M4 pins
    # only 6 um long, so their straps are wider and five times as dense. With the template
    # SRAM's pitch they dropped 2.0%, and 0.40% with these on the same routed block.
    define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo [lrepeat 4 $macro_halo]
    add_pdn_stripe -grid regfile -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.300
    add_pdn_connect -grid regfile -layers {M4 M5}
    add_pdn_connect -grid regfile -layers {M5 M6}
} else {
    # CORE GRID
    # Rails, M5 and M6 straps in the strip and channels, M7 straps that land on the partitions'
    # M6 pins, and M8 and M9 carrying power from the bumps. Vias above M6 get a cut pitch, since
    # the default arrays break the V6 and V8 spacing rules. Each partition draws its whole current
    # through its M6 pins, and the solver takes that current in where each pin crosses the
    # partition's middle, so M7 lands on the pins every 1.8 um. M7 carries almost no signal wire
    # at the top (401 um in r07). M8 and M9 repeat every 6.4 um so that two or three straps of
    # each rail pass under every 16 um bump, and reach the die edge, since bumps near the edge
    # otherwise miss their rail's straps. On regridded copies of r07 (sign-off's solver), VDD
    # dropped 2.14% with M7 every 5.4 um, 1.61% every 2.7 um and 1.43% every 1.8 um.
    define_pdn_grid -name core -voltage_domains CORE
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 1.8 -offset 1.0
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0 -extend_to_boundary
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0 -extend_to_boundary
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    # PARTITION GRID
    define_pdn_grid -name partition -voltage_domains CORE -macro -cells pcs_port
    add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

    # SRAM GRID
    # As in the partition, the logs get M5 straps of their own over the macro.
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo [lrepeat 4 $macro_halo]
    add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
    add_pdn_connect -grid sram -layers {M4 M5}
    add_pdn_connect -grid sram -layers {M5 M6}
}
pdngen

write_stage 2_2_pdn
