# ---------------------------------------------------------------------------
# layout_db.tcl : the ECO stage's database, read from its spliced DEF
# ---------------------------------------------------------------------------
# Part of the trial route of the changed nets alone (run record 23). Run in
# the router's shell with PATCH_LEFS and PATCH_OUT, after route_changed.tcl. The DEF holds the layout as sign-off reads it;
# the database is read from it for the steps that take one.
foreach lef $::env(PATCH_LEFS) {
  read_lef $lef
}
read_def $::env(PATCH_OUT).def
write_db $::env(PATCH_OUT).odb
