# ----------------------------------------------------------------------
# power_netlist.tcl: simulation netlist of a routed database
# ----------------------------------------------------------------------

# Run in openroad with HDS_DB and HDS_POWER_OUT in the environment.

read_db $::env(HDS_DB)
set block [ord::get_db_block]
set out $::env(HDS_POWER_OUT)

# ======================================================================
# Masters in use
# ======================================================================

set used [dict create]
foreach inst [$block getInsts] {
    dict incr used [[$inst getMaster] getName]
}

# Tap, fill and decap cells have no signal pin, so they have no function
set physical {}
set listing [open $out/masters.txt w]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical $name
        }
        if {![dict exists $used $name]} {
            continue
        }
        if {$signals == 0} {
            set kind physical
        } elseif {[$master isBlock]} {
            set kind macro
        } else {
            set kind cell
        }
        puts $listing [format "%-32s %-9s %d" $name $kind [dict get $used $name]]
    }
}
close $listing

# ======================================================================
# Instance names
# ======================================================================

# A name that holds an escaped divider (a cell that a flow step named
# after a hierarchical net) loses the escape in Verilog. It is listed
# here, so that the simulation netlist can keep the escape and the
# dump names the same pins as the timer.
set names [open $out/escaped_names.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "\\/" $name] < 0} {
        continue
    }
    set verilog [string map {"\\" ""} $name]
    set kept [string map {"\\\[" "\[" "\\\]" "\]"} $name]
    puts $names "$verilog $kept"
}
close $names

# ======================================================================
# Netlist
# ======================================================================

write_verilog -remove_cells $physical $out/netlist.v
