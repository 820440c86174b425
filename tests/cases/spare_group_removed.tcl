# Spare group removed

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set group $::env(SPARE_GROUP)

# Release the group's tie nets first, since a pin can't leave a dont_touch net
set nets [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] spare_${group}_*]
foreach name $nets {
    [$block findNet $name] setDoNotTouch 0
}

# Remove the cells, then the nets
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_${group}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {!$removed} {
    error "spare group $group: no cells to remove"
}
foreach name $nets {
    odb::dbNet_destroy [$block findNet $name]
}
puts "spare group $group: $removed cells and [llength $nets] nets removed"

write_db $::env(SPARE_DAMAGED)
