# csr_indexer metal-only patch

read_db [file join $env(START_DIR) 6_final.odb]
set block [ord::get_db_block]
set eco_dir $env(ECO_DIR)
file mkdir $eco_dir
puts "patch: [file join $env(START_DIR) 6_final.odb], table $env(ECO_TABLE)"

# The database escapes brackets in the names that synthesis gave
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

# Read the table
set table [open $env(ECO_TABLE)]
set rows {}
set header ""
while {[gets $table line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [split $line \t]
    if {$header eq ""} {
        set header $fields
        if {[lrange $header 0 2] ne {instance pin net}} {
            error "patch: the table's header is not instance, pin, net"
        }
        continue
    }
    if {[llength $fields] < 3} {
        error "patch: unparsed row: $line"
    }
    lappend rows [lrange $fields 0 2]
}
close $table
puts "patch: [llength $rows] connections"

# Record every cell's place and master, to show afterwards that none moved
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Connect each pin
# Spares and their tie nets are dont_touch, which the database enforces on a
# connection, so the flag is lifted around each change and put back as it was.
set changed [dict create]
set created {}
set used [dict create]
foreach row $rows {
    lassign $row inst_name pin_name net_name
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} {
        error "patch: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "patch: no pin $pin_name on $inst_name"
    }
    set net [find_net $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            error "patch: no net $net_name, and only eco_ nets are created"
        }
        set net [odb::dbNet_create $block $net_name]
        lappend created $net_name
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getName] eq [$net getName]} {
        error "patch: $inst_name/$pin_name is already on $net_name"
    }
    set inst_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_touch [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_touch
        dict set changed [$old getName] $old
    }
    set net_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_touch
    $inst setDoNotTouch $inst_touch
    dict set changed [$net getName] $net
    if {[regexp {^spare_(\d+)_([a-z]+\d*)} $inst_name -> group kind]} {
        dict set used $inst_name "$kind g$group"
    }
}

# Check that every changed net has one driver at most
dict for {name net} $changed {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    if {$drivers > 1} {
        error "patch: $name has $drivers drivers"
    }
}

# Take the wiring off every net whose pins changed, for the router
set wired 0
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wired
    }
}
set patch_nets [open [file join $eco_dir patch_nets.txt] w]
foreach name [lsort [dict keys $changed]] {
    puts $patch_nets $name
}
close $patch_nets

# Check that no cell moved, changed or appeared
if {[llength [$block getInsts]] != [dict size $places]} {
    error "patch: the cell count changed"
}
foreach inst [$block getInsts] {
    if {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $places [$inst getName]]} {
        error "patch: [$inst getName] moved or changed its master"
    }
}

# Summary
set kinds [dict create]
dict for {name kind} $used {
    dict lappend kinds $kind $name
}
puts "patch: spare cells used by kind and group"
foreach kind [lsort [dict keys $kinds]] {
    puts [format "  %-12s %d" $kind [llength [dict get $kinds $kind]]]
}
puts "patch: [llength $created] nets created: [join $created {, }]"
puts "patch: [dict size $changed] nets rewired, [expr {[dict size $changed] - [llength $created]}] of them existing, $wired had wiring taken off"

write_db [file join $eco_dir 7_patch.odb]
write_def [file join $eco_dir 7_patch.def]
write_verilog [file join $eco_dir 7_patch.v]
puts "patch: wrote [file join $eco_dir 7_patch.odb], .def, .v and patch_nets.txt"
