# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable's net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "scan: port scan_en has no net"
}

# Replace each plain flop by the scan flop of the same drive and Vt.
# Until the chains are stitched, each scan input reads its own flop's output.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  # Build the scan flop under the register's own name, so that equivalence pairs it
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
