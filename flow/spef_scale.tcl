# Sign-off scales a corner's capacitance by the SPEF's unit line, and the
# flow's corner copies are made the same way.
proc scale_spef {source target factor} {
  set file [open $source]
  set text [read $file]
  close $file
  if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $factor PF\n" text] != 1} {
    error "$source has no '*C_UNIT 1 PF' line to scale"
  }
  set file [open $target w]
  puts -nonewline $file $text
  close $file
}
