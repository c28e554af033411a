set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
if {[file extension $::env(NETLIST_IN)] eq ".def"} {
  read_def $::env(NETLIST_IN)
} else {
  read_verilog $::env(NETLIST_IN)
  link_design $::env(TOP)
}

set block [ord::get_db_block]

# fill and tap cells carry no logic
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "equivalence netlist: $removed fill and tap cells left out"

# The stitched chains end on the scan outputs, which the RTL ties low, so the
# proof copy goes without these ports. Their last buffers stay, unread. The
# copy is written as DEF, because the Verilog writer keeps the ports that were
# read.
set ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr ports
  }
}
puts "equivalence netlist: $ports scan outputs taken off"

write_def $::env(PROOF_DEF)
