# ---------------------------------------------------------------------------
# eco_parasitics.tcl : extraction of an ECO layout for each corner
# ---------------------------------------------------------------------------

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# The technology LEF gives the cuts no resistance, so the kit's figures are
# set here, as the sign-off extraction does.
dict for {layer ohms} $::env(ECO_VIA_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
dict for {corner rules} $::env(ECO_RC_RULES) {
  extract_parasitics -ext_model_file $rules
  write_spef [file join $::env(ECO_SPEF_DIR) $corner.spef]
}
