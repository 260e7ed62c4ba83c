# the grade picks its derates by corner name and has no per-corner option, so a session with both
# corners takes the slow corner's late derates and the fast corner's early ones, the pessimistic envelope
if {![info exists ::env(SIGNOFF_CORNER)]} {
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_CORNER) slow_1p08V_125C
  set ::env(SIGNOFF_ROLE) slow
  set ::derate_envelope 1
} elseif {![info exists ::derate_envelope]} {
  set ::derate_envelope 0
}

# a constraint that matches nothing stops the flow
foreach sdc $::env(SDC_FILES) {
  sta::redirect_string_begin
  read_sdc $sdc
  set sdc_messages [sta::redirect_string_end]
  puts -nonewline $sdc_messages
  if {[regexp -nocase {not found|matches nothing|no objects} $sdc_messages]} {
    error "constraints in $sdc match nothing"
  }
}

if {$::derate_envelope} {
  set_timing_derate -early -cell_delay 0.9215
  set_timing_derate -early -net_delay 0.9215
}
