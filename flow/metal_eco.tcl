# Release 1.4 netlist change with spare cells

set block [ord::get_db_block]

# Move a pin onto a net, off its tie or former net
# A net that does not exist yet is made. Spare gates and their tie nets may carry dont_touch, which is
# lifted for the one connection and set again.
proc metal_connect { instance pin net_name } {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if { $inst == "NULL" } {
    error "metal eco: no cell $instance"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "metal eco: cell $instance has no pin $pin"
  }
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $net_name]
  }
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old != "NULL" } {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $inst_held
}

# Decode the write to CODEWORDS (0x08)
# _021926_ is the core side's write strobe (perform and held_we), net3199 the decode of address 0x08.
metal_connect spare_02_nand2_0 A _021926_
metal_connect spare_02_nand2_0 B net3199
metal_connect spare_02_nand2_0 Y metal_clear_n_gate
metal_connect spare_02_buf0 A metal_clear_n_gate
metal_connect spare_02_buf0 Y metal_clear_n

# Gate the counters' hold term with the clear
# net5242 carries the hold term (no core reset and no stop) from the scheduler.
metal_connect spare_03_and2_0 A net5242
metal_connect spare_03_and2_0 B metal_clear_n
metal_connect spare_03_and2_0 Y metal_hold_gate
metal_connect spare_03_buf0 A metal_hold_gate
metal_connect spare_03_buf0 Y metal_hold

# Move the counters' hold pins and hold buffer on shared nets to the gated term
metal_connect rebuffer5247 A metal_hold
metal_connect _057504_ B2 metal_hold
metal_connect _057036_ A2 metal_hold
metal_connect _057484_ B2 metal_hold
metal_connect _057489_ B2 metal_hold
metal_connect _057487_ B2 metal_hold
metal_connect _057478_ C1 metal_hold
metal_connect _057481_ B2 metal_hold
metal_connect _057500_ B2 metal_hold
metal_connect _057589_ C2 metal_hold
metal_connect _057594_ B2 metal_hold

# Return the other registers' hold pins behind the gated inverters to the ungated term
metal_connect _057005_ B2 net5242
metal_connect _056996_ B1 net5242
metal_connect _057003_ B2 net5242
metal_connect _056999_ B2 net5242
metal_connect _056991_ B2 net5242
metal_connect _057000_ B1 net5242
metal_connect _056995_ B2 net5242
metal_connect _056992_ B1 net5242
metal_connect _056986_ B2 net5242

# Gate the counters' inverted hold term with the clear, by the counters
metal_connect spare_03_nand2_0 A net5242
metal_connect spare_03_nand2_0 B metal_clear_n
metal_connect spare_03_nand2_0 Y metal_hold_n_gate
metal_connect spare_03_buf1 A metal_hold_n_gate
metal_connect spare_03_buf1 Y metal_hold_n

# Drive the inverters of mostly counter pins from the gated term
metal_connect rebuffer3193 A metal_hold_n
metal_connect rebuffer5227 A metal_hold_n

# Gate the counters' inverted hold term with the clear, by the scheduler
# rebuffer4611 drives the trunk on M6 to the counters, so it takes the gated term where it stands.
metal_connect spare_12_nand2_0 A net3346
metal_connect spare_12_nand2_0 B metal_clear_n
metal_connect spare_12_nand2_0 Y metal_hold_n_scheduler_gate
metal_connect spare_12_buf0 A metal_hold_n_scheduler_gate
metal_connect spare_12_buf0 Y metal_hold_n_scheduler

# Drive the inverted hold trunk from the gated term
metal_connect rebuffer4611 A metal_hold_n_scheduler

# Return the other registers' inverted hold pins behind the gated inverters to the ungated term
metal_connect _057005_ A1 net3182
metal_connect _056996_ A1 net3182
metal_connect _057003_ A1 net3182
metal_connect _056999_ A1 net3182
metal_connect _056991_ A1 net3182
metal_connect _057000_ A1 net3182
metal_connect _056995_ A1 net3182
metal_connect _056992_ A1 net3182
metal_connect _056986_ A1 net3182
metal_connect _056987_ A1 net3182
metal_connect _056983_ A1 net3182
metal_connect _056976_ A1 net3182
metal_connect _056982_ A1 net3182
metal_connect _056979_ A1 net3182
metal_connect _056977_ A3 net3182
metal_connect _056977_ A2 net3182

# Gate the counters' reset with the clear
# net3508 carries the synchronized core reset, active low, to the counters and their neighbours.
metal_connect spare_02_and2_0 A net3508
metal_connect spare_02_and2_0 B metal_clear_n
metal_connect spare_02_and2_0 Y metal_reset_n_gate
metal_connect spare_02_buf1 A metal_reset_n_gate
metal_connect spare_02_buf1 Y metal_reset_n

# Move the counters' reset pins on shared inverters to the gated term
metal_connect _057223_ B metal_reset_n
metal_connect _057401_ B metal_reset_n
metal_connect _057403_ B metal_reset_n
metal_connect _057398_ A3 metal_reset_n
metal_connect _057392_ A3 metal_reset_n
metal_connect _057389_ C metal_reset_n
metal_connect _057258_ A3 metal_reset_n
metal_connect _057042_ B metal_reset_n
metal_connect _057254_ A3 metal_reset_n
metal_connect _057045_ D metal_reset_n
metal_connect _057050_ D metal_reset_n
metal_connect _057248_ B metal_reset_n
metal_connect _057244_ A3 metal_reset_n
metal_connect _057038_ B metal_reset_n
metal_connect _057032_ B metal_reset_n
metal_connect _057240_ A3 metal_reset_n
metal_connect _057035_ C metal_reset_n
metal_connect _057029_ A2 metal_reset_n
metal_connect _057235_ A2 metal_reset_n
metal_connect _057230_ D metal_reset_n
metal_connect _057487_ A2 metal_reset_n
metal_connect _057479_ A metal_reset_n
metal_connect _057481_ A2 metal_reset_n
metal_connect _057590_ A metal_reset_n
metal_connect _057594_ A2 metal_reset_n

# Return the other registers' reset pins behind the gated inverters to the nearest ungated one
metal_connect _056943_ C net3508
metal_connect _087396_ B net3508
metal_connect _057434_ A2 net3508
metal_connect _057437_ A2 net3508
metal_connect _057439_ A2 net3508
metal_connect _057429_ A2 net3508
metal_connect _057427_ A2 net3501
metal_connect _057005_ A2 net3493
metal_connect _057003_ A2 net3493
metal_connect _056999_ A2 net3501
metal_connect _056991_ A2 net3501
metal_connect _056995_ A2 net3501
metal_connect _056986_ A2 net3501

# Gate the counters' inverted reset with the clear
metal_connect spare_02_nand2_1 A net3508
metal_connect spare_02_nand2_1 B metal_clear_n
metal_connect spare_02_nand2_1 Y metal_reset_gate
metal_connect spare_02_hold0 A metal_reset_gate
metal_connect spare_02_hold0 Y metal_reset

# Drive the reset inverters of mostly counter pins from the gated term
metal_connect rebuffer3517 A metal_reset
metal_connect rebuffer3513 A metal_reset
metal_connect rebuffer3514 A metal_reset
metal_connect rebuffer3512 A metal_reset

# Move the counters' inverted reset pins and reset inverters on shared nets to the gated term
metal_connect _057700_ B1 metal_reset
metal_connect _057138_ B metal_reset
metal_connect _057578_ B2 metal_reset
metal_connect _057384_ C metal_reset
metal_connect rebuffer3519 A metal_reset
metal_connect _057369_ A metal_reset
metal_connect rebuffer3515 A metal_reset
metal_connect _057643_ A metal_reset
metal_connect rebuffer3525 A metal_reset

# Read REVISION as 0x0000_0104
# _021410_ is low for address 0x0E and _021403_ low while the core side performs an access. Bit 0 of the
# read data is forced low and bit 2 high for that address.
metal_connect spare_01_and2_0 A _021422_
metal_connect spare_01_and2_0 B _021410_
metal_connect spare_01_and2_0 Y metal_revision_0
metal_connect _056413_ B metal_revision_0
metal_connect spare_02_nor2_0 A _021403_
metal_connect spare_02_nor2_0 B _021410_
metal_connect spare_02_nor2_0 Y metal_revision_read
metal_connect spare_02_or2_0 A _021533_
metal_connect spare_02_or2_0 B metal_revision_read
metal_connect spare_02_or2_0 Y metal_revision_2
metal_connect _056516_ B metal_revision_2
