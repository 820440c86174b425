# Spare cell facts from a layout database

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
    global unit
    return [format %.4f [expr {$value / $unit}]]
}

# Write into a side file, which is renamed once complete
set path $::env(SPARE_DUMP)
set dump [open $path.part w]
puts $dump "block [$block getName] $::env(SPARE_DB)"

# List every cell but fill and decap
set masters [dict create]
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
        continue
    }
    dict set masters [$master getName] "$type [um [$master getWidth]] [um [$master getHeight]]"
    set box [$inst getBBox]
    puts $dump "cell [$inst getName] [$master getName] [$inst getPlacementStatus] [$inst isDoNotTouch]\
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    }
}
dict for {name facts} $masters {
    puts $dump "master $name $facts"
}

# List the spare cells' pins and their nets
set nets [dict create]
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set name -
        if {$net ne "NULL"} {
            set name [$net getName]
            dict set nets $name $net
        }
        puts $dump "pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] $name"
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        dict set nets [$net getName] $net
    }
}

# Describe each of those nets with every pin on it
dict for {name net} $nets {
    puts $dump "net $name [$net isDoNotTouch] [$net getSigType] [llength [$net getBTerms]]"
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        puts $dump "on $name [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$iterm getIoType]"
    }
}

puts $dump end
close $dump
file rename -force $path.part $path
puts "spare report: [llength $spares] spare cells, [dict size $nets] nets, written to $path"
