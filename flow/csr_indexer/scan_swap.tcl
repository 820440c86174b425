# csr_indexer scan swap

# Swap every flop for its scan twin, keeping its name, place and nets
# The kit's DFF(H|L)QNx<n> and SDF(H|L)x<n> share drive, edge and output
# polarity, but their pins differ, so each flop is rebuilt rather than given a
# new master.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
if {$swapped == 0} {
    error "scan swap: found no flops"
}
global_connect
puts "scan swap: $swapped flops now scan flops"
