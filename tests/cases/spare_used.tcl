# Spares wired in, one of them outside the table

read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# Move a pin to a net, made if new
# The cell and the net it leaves are dont_touch, so both are released for the
# move and kept again after it.
proc move_pin {instance pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "spare used: no cell $instance"
    }
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch 1
    }
    $iterm connect $net
    $inst setDoNotTouch 1
    puts "spare used: $instance/$pin on $net_name"
}

# Wire group 0 as the table gives it
move_pin spare_0_nand2_0 Y eco_selftest_mid
move_pin spare_0_inv_0 A eco_selftest_mid
move_pin spare_0_inv_0 Y eco_selftest_out

# Wire an output of group 1, which the table does not name
move_pin spare_1_inv_0 Y eco_selftest_stray

write_db $::env(SPARE_DAMAGED)
