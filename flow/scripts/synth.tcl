# ==============================================================================
# synth.tcl : ORFS synthesis with named registers
# ==============================================================================

# The stock script names each register after its wire by 'renames -wire',
# which this Yosys does not have, so the flops lose their names at mapping.
# This procedure does the renaming instead, on flops only, so that
# constraints, scan and path reports can name registers.
#
# The slang front end also copies a blackbox's local parameters onto its
# instances, which OpenSTA cannot read in a netlist, so they are removed from
# every instance of a hardened partition here.
proc renames {args} {
  yosys rename -wire -suffix _reg {t:$_*DFF*}
  foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
    yosys setparam -unset QUEUE_DEPTH t:$module
  }
}

source $::env(SCRIPTS_DIR)/synth.tcl
