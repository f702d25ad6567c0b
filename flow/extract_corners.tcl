# Parasitics of the routed metal as sign-off reads them: cut resistance from the technology LEF, the platform's
# extraction rules, and the wire capacitance of each corner scaled through the unit of its SPEF file.
source [file join [file dirname [info script]] layer_rc.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)

set nominal [file tempfile nominal_name .spef]
close $nominal
write_spef $nominal_name
set channel [open $nominal_name]
set nominal_text [read $channel]
close $channel
file delete $nominal_name

# SPEF_DIR keeps each corner's file there, for the hand-off views
foreach {corner scale} $::env(CORNER_CAPACITANCE_SCALES) {
  if {[info exists ::env(SPEF_DIR)]} {
    set scaled_name [file join $::env(SPEF_DIR) [[ord::get_db_block] getName]_$corner.spef]
    set scaled [open $scaled_name w]
  } else {
    set scaled [file tempfile scaled_name .spef]
  }
  puts -nonewline $scaled [regsub -line {^\*C_UNIT 1 PF$} $nominal_text "*C_UNIT $scale PF"]
  close $scaled
  read_spef -corner $corner $scaled_name
  if {![info exists ::env(SPEF_DIR)]} {
    file delete $scaled_name
  }
}
unset nominal_text
