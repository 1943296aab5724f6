# ----------------------------------------------------------------------
# pre_final_report.tcl: mesh layer resistance and top-level cell names
# ----------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the final
# report's drop analysis (PSM-0021). The values come from the
# extraction rules, in the units of the platform's other layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clone names, before the final database and SPEF are written
source [file join [file dirname [info script]] rename_clones.tcl]

# SLVT twins that the routed-block repair may have swapped in
source [file join [file dirname [info script]] slvt.tcl]
hds_read_slvt
