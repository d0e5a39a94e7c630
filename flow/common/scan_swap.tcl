# Scan flops and clock-gate test enables, before any placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]

# SCAN FLOPS
# Every rising-edge flop but a synchronizer's first stage becomes its scan
# twin. The swap keeps the instance name, so registers still match the RTL.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_sync[^/]*[./]stage1} $name]} {
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_unscanned"
  set scan_flop [odb::dbInst_create $block $twin $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of its own gates low. test_mode opens them
# in shift so that every chain clocks.
set tied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL" || $net eq $test_mode} {
    continue
  }
  set drivers [lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : ""}
  }] ""]
  $enable disconnect
  $enable connect $test_mode
  incr tied
  if {[llength [$net getITerms]] == 1 && [llength $drivers] == 1} {
    set tie [$block findInst [lindex $drivers 0]]
    if {[string match TIELO* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}
puts "Clock gates on test_mode: $tied"
