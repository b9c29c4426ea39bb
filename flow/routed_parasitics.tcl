# The routed wires' parasitics for a stage that goes on editing them: they
# are extracted in a session of their own (flow/extract.tcl), so that this
# session's wires keep their patches and the detailed router sees only the
# nets that the stage changes. The same extraction serves every corner.
proc read_routed_parasitics {stage corners} {
  set spef $::output_dir/eco_before.spef
  set ::env(EXTRACT_STAGE) $stage
  set ::env(EXTRACT_SPEF) $spef
  exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl \
    >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
