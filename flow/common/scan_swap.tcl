# Scan flop swap
#
# Each DFFHQN or DFFLQN becomes its SDFH or SDFL twin with the scan enable on
# scan_en. Both twins store the complement on QN, so the logic is unchanged
# while scan_en is 0. The chains are stitched after a first global placement,
# so until then each flop's scan input takes its own output.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> edge drive suffix]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "Scan swap: $swapped flops now have a scan twin"
