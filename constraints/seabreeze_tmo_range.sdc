# ---------------------------------------------------------------------------
# seabreeze_tmo_range.sdc : release 1.2 output range setting, func mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Active FULL_RANGE setting into the output stage
# ---------------------------------------------------------------------------
# The net exists only once the patch is in, so the placement checks of
# release 1.1's layout read no exception.
set active_setting [get_nets -quiet eco_active_far]
if {[llength $active_setting] > 0} {
  # The decoder loads the active setting with the start-of-frame read, and
  # the output stage takes it only with that frame's first beat, at least
  # 20 core cycles later. Paths through the spare buffer net that brings it
  # to the output stage get two cycles; the testbench's setting checker
  # asserts in every bench run that it never changes in the cycle before.
  set_multicycle_path -setup 2 -through $active_setting
  set_multicycle_path -hold  1 -through $active_setting
}
