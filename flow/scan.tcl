# Scan flop replacement

source [file join [file dirname [info script]] common.tcl]
load_stage 2_2_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain flop for the scan flop of the same edge, drive and Vt
# Both keep the state inverted on QN, so the swap needs no inverter, and a chain inverts at every stage
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} continue
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: swapped $swapped flops"

# Report the flops left off the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|ASYNC|DFFASR)} [$master getName]]} {
    puts "scan: [$inst getName] ([$master getName]) stays off the chains"
  }
}

global_connect
save_stage 3_1_scan
