set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(DEF)

# one sram clock pin moves up to the core root, ahead of the whole tree
set block [ord::get_db_block]
set target [[[$block findInst $::env(CORE_ROOT)] findITerm X] getNet]
set moved ""
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set moved [$inst findITerm A_CLK]
    break
  }
}
if {$target eq "NULL" || $moved eq ""} {
  puts "no core root or sram clock found"
  exit 1
}
$moved disconnect
$moved connect $target
puts "moved [[$moved getInst] getName]/A_CLK onto [$target getName]"

write_def $::env(MOVED_DEF)
