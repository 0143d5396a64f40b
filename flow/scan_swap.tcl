# Scan flop swap on the synthesized database

# Yosys maps every register to DFFHQN, which has no scan input. Each one is
# replaced by the SDFH of the same drive and flavor under the same name, with
# SE on scan_en. SI stays open until the chains are stitched after placement.
# The database is read without its SDC, because constraints on a destroyed
# instance's pins would be lost. The committed SDC is read afterwards and
# written as the synthesis SDC, so that constraints on SI pins take hold.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set database [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive flavor]} {
    lappend plain [list $inst SDFH${drive}_$flavor]
  }
}

foreach pair $plain {
  lassign $pair inst twin_name
  set twin [$database findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 903 "mvv scan swap: no master $twin_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
utl::info FLW 904 "mvv scan swap: [llength $plain] flops replaced by scan flops"

read_sdc $::env(MVV_SDC_FILE)
write_db $::env(RESULTS_DIR)/1_synth.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/1_synth.sdc
