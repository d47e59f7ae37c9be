# Broken copy of the placed design

source flow/common.tcl

# Break the globally placed design as $env(CASE) says and save it for the stitching stage
set case $::env(CASE)
puts "stitch check case: $case"
load_stage 4_global_place
set block [ord::get_db_block]
set db [ord::get_db]

proc first_instance {pattern} {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  flow_fail "no instance of $pattern"
}

set flop [first_instance sg13g2_sdfrbp*]
set test_mode_net [[$block findBTerm test_mode] getNet]
puts "stitch check flop: [$flop getName]"

switch $case {
  none {}
  clock_functional {
    [$flop findITerm CLK] connect [[$block findBTerm core_clk] getNet]
  }
  enable_wrong {
    [$flop findITerm SCE] connect $test_mode_net
  }
  gate_enable_wrong {
    [[first_instance sg13g2_slgcp_1] findITerm SCE] connect $test_mode_net
  }
  select_wrong {
    set clock [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
      foreach iterm [$clock getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {[string match sg13g2_mux2* [[$driver getMaster] getName]]} {
        break
      }
      set clock [[$driver findITerm [expr {[$driver findITerm A] ne "NULL" ? "A" : "CLK"}]] getNet]
    }
    [$driver findITerm S] connect [[$block findBTerm scan_en] getNet]
  }
  scan_out_logic {
    set port_net [[$block findBTerm {scan_out[0]}] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_nand2_1] stitch_check_gate]
    [$gate findITerm Y] connect $port_net
    [$gate findITerm A] connect $test_mode_net
    [$gate findITerm B] connect $test_mode_net
  }
  plain_flop {
    odb::dbInst_create $block [$db findMaster sg13g2_dfrbpq_1] stitch_check_flop
  }
  default {
    flow_fail "unknown case $case"
  }
}

write_db $::env(BROKEN_DIR)/4_global_place.odb
puts "stitch check: broken design saved"
