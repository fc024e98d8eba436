# ----------------------------------------------------------------------------
# parasitics.tcl
# Extracted parasitics for every corner of a session
# ----------------------------------------------------------------------------

# The database is extracted in a child session and its SPEF is read for each
# corner. Extraction inside a session with both corners loaded left the wire
# loads off the slow corner, which then read up to 180 ps more slack than the
# sign-off timing.
proc read_extracted {odb spef corners} {
  set ::env(EXTRACT_DB)   $odb
  set ::env(EXTRACT_SPEF) $spef
  file delete $spef
  exec openroad -no_init -no_splash -threads 1 -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr

  # The child can return before its SPEF is in place, so the complete file,
  # which it renames at the end, is waited for.
  for {set waited 0} {![file exists $spef]} {incr waited} {
    if {$waited > 600} {
      error "no SPEF from the extraction of $odb"
    }
    after 1000
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
