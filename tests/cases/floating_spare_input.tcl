# ---------------------------------------------------------------------------
# floating_spare_input.tcl    Spare NOR2 input cut from its tie
# ---------------------------------------------------------------------------

read_db $::env(SPARE_DB)

# Input B of group 0's first NOR2 leaves the tie net. The spares are kept
# from repair, so the flag comes off first.
set block [ord::get_db_block]
set inst  [$block findInst spare_0_2]
if {$inst eq "NULL" || [$inst findITerm B] eq "NULL"} {
    error "case: spare_0_2/B not found in $::env(SPARE_DB)"
}
$inst setDoNotTouch 0
[$inst findITerm B] disconnect

if {![catch {source $::env(SPARE_SCRIPT)} message]} {
    error "selftest: the spare map passed spare_0_2/B left floating"
}
if {"spares: spare_0_2/B has no net" ni $failures} {
    error "selftest: the spare map failed for another reason: $message"
}
if {[file exists $::env(SPARE_MAP)]} {
    error "selftest: the spare map failed but left $::env(SPARE_MAP)"
}
puts "selftest: the spare map rejects spare_0_2/B left floating"
