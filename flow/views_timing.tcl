# ---------------------------------------------------------------------------
# views_timing.tcl : Liberty timing model at one corner
# ---------------------------------------------------------------------------
# Run with VIEWS_ODB, VIEWS_LIBS, VIEWS_SDC, VIEWS_SPEF, VIEWS_CORNER and
# VIEWS_LIBERTY. The session loads this corner alone, because with several
# corners loaded the model takes the slowest clock-to-output at every one
# of them, which would hide hold misses at the top level.

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# The SDC sets no driving cell, because the model would count that cell's
# delay on the clock port into every arc.
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

set corner $::env(VIEWS_CORNER)
write_timing_model -library_name seabreeze_tmo_$corner -cell_name seabreeze_tmo $::env(VIEWS_LIBERTY)
