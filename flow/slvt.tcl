# ----------------------------------------------------------------------
# slvt.tcl: SLVT twins of the LVT cells, for the routed-block repair
# ----------------------------------------------------------------------

# The flow places and routes LVT cells only. The routed-block repair
# may swap a cell on a failing setup path for its SLVT twin, whose
# layout differs from the LVT cell's only in the threshold implant
# (LVTN and LVTP become SLVTN and SLVTP; the platform's two LEFs are
# otherwise the same line for line), so the swap keeps every pin and
# wire where it was. The specification allows up to 28% SLVT cells.
#
# hds_read_slvt adds the SLVT LEF to the database when it lacks it, and
# reads the SLVT Liberty of each corner that the session has. The cells
# stay dont_use, so that no repair but the swap picks them.
proc hds_read_slvt {} {
    set db [ord::get_db]
    if {[$db findMaster INVx2_ASAP7_75t_SL] eq "NULL"} {
        read_lef -library $::env(HDS_SLVT_LEF)
    }
    if {[$db findMaster INVx2_ASAP7_75t_SL] eq "NULL"} {
        utl::error FLW 188 "slvt: no SLVT masters after reading $::env(HDS_SLVT_LEF)"
    }
    foreach {corner variable} {slow HDS_SLVT_SLOW_LIBS fast HDS_SLVT_FAST_LIBS} {
        foreach library $::env($variable) {
            read_liberty -corner $corner $library
        }
    }
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
}

# The name of a master with the threshold flavor taken off, so that an
# LVT cell and its SLVT twin compare equal
proc hds_footprint {master_name} {
    regsub {_ASAP7_75t_S?L$} $master_name {_ASAP7_75t_VT} footprint
    return $footprint
}
