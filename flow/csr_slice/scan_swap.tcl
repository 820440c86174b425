# Scan flop swap

# Swap every flop for its scan twin
# DFFHQN becomes SDFH and DFFLQN becomes SDFL, of the same drive and flavour.
# SE goes to scan_en now, SI stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set name [$master getName]
    if {[string match ICG* $name] || [string match SDF* $name]} {
        continue
    }
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name]} {
        error "scan swap: [$inst getName] is a $name, which has no scan twin"
    }
    lappend flops $inst
}

set swapped 0
foreach inst $flops {
    regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin $name.scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped"
