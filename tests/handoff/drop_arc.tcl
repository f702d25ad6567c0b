# Prints a Liberty view without the timing groups of one type on one pin: view, pin, timing type.
lassign $argv view pin kind
set channel [open $view]
set lines [split [read $channel] \n]
close $channel

set kept {}
set group {}
set depth 0
set inside 0
set dropped 0
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
    set inside [expr {$name eq $pin}]
  }
  if {$inside && $depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[string length $line] - [string length [string map {\{ {}} $line]]}]
    incr depth [expr {[string length [string map {\} {}} $line]] - [string length $line]}]
    if {$depth == 0} {
      if {[regexp "timing_type\\s*:\\s*\"?$kind\"?\\s*;" [join $group \n]]} {
        incr dropped
      } else {
        lappend kept {*}$group
      }
    }
    continue
  }
  lappend kept $line
}

if {$dropped == 0} {
  puts stderr "no $kind group on pin $pin in $view"
  exit 1
}
puts -nonewline [join $kept \n]
puts stderr "$dropped $kind groups dropped from pin $pin"
