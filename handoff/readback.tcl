# Read-back of the hand-off views

set session $::env(READBACK_SESSION)
set views $::env(READBACK_VIEWS)
set out $::env(READBACK_OUT)
source [file join [file dirname [info script]] port_timing.tcl]

proc write_ports {file ports} {
  set handle [open $file w]
  foreach port $ports {
    puts $handle [join $port " "]
  }
  close $handle
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# Read the netlist alone on the kit's cells, and count its physical-only instances
if {$session eq "netlist"} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $views/balingen_mmu.v
  link_design balingen_mmu

  set ports {}
  foreach port [get_ports *] {
    lappend ports [list [get_full_name $port] [get_property $port direction]]
  }
  write_ports $out/netlist_ports.txt $ports

  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL COVER COVER_BUMP} || [string match ENDCAP* [$master getType]]} {
      dict incr physical [$master getName]
    }
  }
  set handle [open $out/netlist_physical.txt w]
  dict for {name count} $physical {
    puts $handle "$name $count"
  }
  close $handle
  puts "readback: netlist has [llength $ports] ports and [tcl::mathop::+ 0 {*}[dict values $physical]] physical-only instances"
  puts "readback: done"
  exit
}

# Load one instance of the block from its abstract and this mode's model at this corner
lassign [split $session _] mode corner
read_lef $views/balingen_mmu.lef
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_liberty $views/balingen_mmu_${mode}_$corner.lib
read_verilog $out/balingen_mmu_top.v
link_design balingen_mmu_top

# Record the ports of the abstract and of the model
set ports {}
foreach mterm [[[ord::get_db] findMaster balingen_mmu] getMTerms] {
  lappend ports [list [$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]]
}
write_ports $out/lef_ports.txt $ports

set ports {}
set library balingen_mmu_${mode}_$corner
foreach pin [get_lib_pins -quiet $library/balingen_mmu/*] {
  lappend ports [list [get_name $pin] [get_property $pin direction]]
}
write_ports $out/lib_ports_$session.txt $ports

# Time the top by the constraints of the same mode and corner. Their derates reach the model's
# clock-to-output arcs, which it holds without them, and leave its checks alone, which hold the block's own.
read_sdc $views/balingen_mmu_$session.sdc
set_propagated_clock [all_clocks]
port_timing $out/top_$session.txt
puts "readback: $session: [llength $ports] model pins, timed at the top"
puts "readback: done"
