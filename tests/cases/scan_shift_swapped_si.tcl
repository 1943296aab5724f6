# ----------------------------------------------------------------------
# scan_shift_swapped_si.tcl: bad scan input for check_scan_shift
# ----------------------------------------------------------------------

# Writes a copy of a stitched database in which two neighbouring scan
# flip-flops of the AHB slave have their SI connections swapped. The
# first then shifts its own QN and drops out of the hclk chain, which
# comes out one flip-flop short and of the opposite polarity.
# scripts/check_scan_shift --case tests/cases/scan_shift_swapped_si.tcl
# must fail. Run in openroad with HDS_DB and HDS_BAD_DB set.

read_db $::env(HDS_DB)
set block [ord::get_db_block]

set swapped 0
foreach first [$block getInsts] {
    if {![string match u_ahb/* [$first getName]] || ![string match SDFH* [[$first getMaster] getName]]} {
        continue
    }
    set link [[$first findITerm QN] getNet]
    if {$link eq "NULL"} {
        continue
    }
    foreach iterm [$link getITerms] {
        set second [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "SI" || ![string match SDFH* [[$second getMaster] getName]]} {
            continue
        }
        set feed [[$first findITerm SI] getNet]
        [$first findITerm SI] disconnect
        [$second findITerm SI] disconnect
        [$first findITerm SI] connect $link
        [$second findITerm SI] connect $feed
        puts "SI of [$first getName] and [$second getName] swapped"
        set swapped 1
        break
    }
    if {$swapped} {
        break
    }
}
if {!$swapped} {
    error "no two neighbouring scan flip-flops found in u_ahb"
}
write_db $::env(HDS_BAD_DB)
