# Placement padding for cells with many signal pins

# Pad every standard cell master with five or more signal pins, scan flops
# included, by one site on each side. The list comes from the libraries, so
# that cells added by repair are covered too.
set padded {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isCore]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "Padding [llength $padded] masters with five or more signal pins"
