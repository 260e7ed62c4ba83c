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
