# ---------------------------------------------------------------------------
# synth_stages.tcl : synthesis script with inner stages for eqcheck
# ---------------------------------------------------------------------------

# The stages only guide eqcheck and leave the netlist as it is, so the
# flow's script runs unchanged with -stages added to its synthesize.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages -stages $::env(SYNTH_STAGES_DIR) {*}$args
}

source tools/synth.tcl
