# ----------------------------------------------------------------------
# region_members.tcl: cells added by repair join their neighbours' region
# ----------------------------------------------------------------------

# regions.tcl binds each unit's cells to a placement region through a
# group. Buffers and resized cells that timing and design repair add
# later belong to no group, and the detailed placer keeps them out of
# every region: R17 and R19 placed them in a dense row along the lower
# edge of the extractor regions and in the channels between them. This
# procedure puts each cell that belongs to no group into the group that
# holds most of the cells it shares a signal net with, when that group
# holds more than half of them. Clock nets, supply nets and nets of more
# than 64 pins are not counted. It runs until no cell joins, since a
# chain of buffers joins one link per pass.

proc hds_join_regions {} {
    set block [ord::get_db_block]
    set joined_total 0
    for {set pass 1} {$pass <= 8} {incr pass} {
        set joined 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
                continue
            }
            set votes [dict create]
            set neighbours 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                set iterms [$net getITerms]
                if {[llength $iterms] > 64} {
                    continue
                }
                foreach other $iterms {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} {
                        continue
                    }
                    incr neighbours
                    set group [$other_inst getGroup]
                    if {$group ne "NULL"} {
                        dict incr votes [$group getName]
                    }
                }
            }
            if {$neighbours == 0} {
                continue
            }
            set best ""
            set best_votes 0
            dict for {name count} $votes {
                if {$count > $best_votes} {
                    set best $name
                    set best_votes $count
                }
            }
            if {$best ne "" && 2 * $best_votes > $neighbours} {
                [$block findGroup $best] addInst $inst
                incr joined
            }
        }
        incr joined_total $joined
        if {$joined == 0} {
            break
        }
    }
    utl::info FLW 190 "regions: $joined_total cells outside every group joined their neighbours' group"
    return $joined_total
}
