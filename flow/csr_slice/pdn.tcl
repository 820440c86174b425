# csr_slice power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M6 over the value banks
# M6 is the only layer that carries the far banks' wires east over the near
# pair, so only two strap pairs, the feeds, cross each bank row. Temporary M6
# obstructions cover the rest of each row while the grid is built.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_offset 1.2
set pair_span [expr {$m6_pitch / 2 + $m6_width}]
set keepouts {}
foreach row_y [list 0.0 [expr {$core_height - $bank_height}]] {
    set low $row_y
    foreach share $feed_points {
        set centre [expr {$row_y + $share * $bank_height - $pair_span / 2}]
        set strap [expr {$m6_offset + $m6_pitch * round(($centre - $m6_offset) / $m6_pitch)}]
        lappend keepouts [odb::dbObstruction_create $block $m6 0 [ord::microns_to_dbu $low] \
            [ord::microns_to_dbu $bank_east] [ord::microns_to_dbu [expr {$strap - 0.3}]]]
        set low [expr {$strap + $pair_span + 0.3}]
    }
    lappend keepouts [odb::dbObstruction_create $block $m6 0 [ord::microns_to_dbu $low] \
        [ord::microns_to_dbu $bank_east] [ord::microns_to_dbu [expr {$row_y + $bank_height}]]]
}

# Core grid
# Rails on M1 with the kit's M2 copy, straps on M5 and M6, supply pins on M6.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
    -pitch $m5_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
    -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Value bank grid
# Wide M5 straps carry each bank's current from its feeds to its M4 supply bars.
define_pdn_grid -name banks -macro -cells fakeram_256x128 -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M5 -width $bank_m5_width \
    -spacing [expr {$bank_m5_pitch / 2 - $bank_m5_width}] -pitch $bank_m5_pitch -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# Pointer bank grid
# The core straps leave a bank only a few vias between its M4 bars and M6, so
# it gets the value banks' wide M5 straps.
define_pdn_grid -name pointers -macro -cells fakeram7_64x28 -halo {0 0 0 0}
add_pdn_stripe -grid pointers -layer M5 -width $bank_m5_width \
    -spacing [expr {$bank_m5_pitch / 2 - $bank_m5_width}] -pitch $bank_m5_pitch -offset 0.3
add_pdn_connect -grid pointers -layers {M4 M5}
add_pdn_connect -grid pointers -layers {M5 M6}

pdngen

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}
