# Clock tree set-up

set block [ord::get_db_block]

# Estimate clock wires on M5, which the tree mostly uses, in place of the platform's average
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net, so the tree builder leaves them to the register tree.
# They are joined to leaves of that tree once it stands.
set ::sram_clock_pins {}
set macros [get_cells -filter "ref_name == $::env(BANK_MACRO) || ref_name == fakeregfile_32x46"]
foreach pin [get_pins -of_objects $macros] {
  if {![get_property $pin is_clock]} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
  $iterm disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off their nets"
set expected [dict get {fakeram_256x64 12 fakeram7_256x34 20} $::env(BANK_MACRO)]
if {[llength $::sram_clock_pins] != $expected} {
  utl::error FLW 951 "cts: expected $expected SRAM clock pins, found [llength $::sram_clock_pins]"
}
