# SRAM clock leaves before the clock tree

set block [ord::get_db_block]

# Estimate clock wires on M5, which the tree mostly uses
set_wire_rc -clock -layer M5

# Put a leaf buffer in front of each SRAM clock pin, just outside the macro's pin edge, with its
# input left on the clock net. The tree builder then balances each buffer as a sink of the register
# tree and sizes the nets above it for its wire, so nothing is hung on a balanced net afterwards.
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set halo [ord::microns_to_dbu 2.5]
set leaves {}
set macros [get_cells -filter "ref_name == $::env(BANK_MACRO) || ref_name == fakeregfile_32x46"]
foreach pin [get_pins -of_objects $macros] {
  if {![get_property $pin is_clock]} {
    continue
  }
  set macro [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$macro findITerm [get_property $pin lib_pin_name]]
  set clock_net [$iterm getNet]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set name sram_clock_leaf_[llength $leaves]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $output
  $iterm connect $output

  set box [$macro getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: [$macro getName]/[[$iterm getMTerm] getName] on $name"
  lappend leaves $name
}

# Check the count of SRAM clock pins
set expected [dict get {fakeram_256x64 12 fakeram7_256x34 20} $::env(BANK_MACRO)]
if {[llength $leaves] != $expected} {
  utl::error FLW 971 "cts: expected $expected SRAM clock pins, found [llength $leaves]"
}

# Legalize the leaves in the channel rows and keep them as placed
detailed_placement
set_dont_touch [get_cells $leaves]
puts "cts: [llength $leaves] SRAM clock leaves placed before the tree"

# Leave the copy and move steps after the tree with nothing to do
set ::sram_clock_pins {}
