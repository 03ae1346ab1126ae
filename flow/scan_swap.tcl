# ---------------------------------------------------------------------------
# scan_swap.tcl    Replace every flop with its scan twin
# ---------------------------------------------------------------------------

# Runs before the power grid is built. The twin keeps the instance name,
# every connection and its placement group, its scan enable goes to scan_en
# and its scan input stays open until the chains are stitched after the
# first placement.

set block [ord::get_db_block]
set db    [ord::get_db]
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

set flops [lmap inst [$block getInsts] {
    if {![dict exists $twins [[$inst getMaster] getName]]} continue
    set inst
}]

set swapped 0
foreach inst $flops {
    set name   [$inst getName]
    set master [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins { [$twin findITerm $pin] connect $net }
    if {$group ne "NULL"} { $group addInst $twin }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

set plain [llength [lmap inst [$block getInsts] {
    if {![string match sg13g2_df* [[$inst getMaster] getName]]} continue
    set inst
}]]
if {$plain} {
    error "scan: $plain flops have no scan twin"
}
