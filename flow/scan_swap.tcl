# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if { $enable_port == "NULL" } {
  utl::error FLW 901 "scan_swap: port scan_en not found"
}
set enable_net [$enable_port getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Swap every DFFHQN for the SDFH of the same drive and threshold
# The two masters differ in their pin count, so swapMaster refuses the pair:
# each flop is rebuilt under its own name with its nets.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt] } {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  if { [string match "*_rst_sync.*" $plain] } {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for $plain"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![$iterm isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}

# Report what stays unscanned
set unscanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![$master isBlock] \
         && ![string match "SDFH*" [$master getName]] && ![string match "ICG*" [$master getName]] } {
    utl::info FLW 904 "scan_swap: not on a chain: [string map {\\ ""} [$inst getName]] ([$master getName])"
    incr unscanned
  }
}
utl::info FLW 903 "scan_swap: $swapped flops swapped to SDFH, $kept synchronizer flops kept, $unscanned sequential cells unscanned"

# Read the constraints again
# Timing exceptions that name a register are dropped when the register is recreated, so the
# crossings would otherwise be timed and hold-repaired as ordinary paths from here on.
read_sdc $::env(FUNC_SDC)
