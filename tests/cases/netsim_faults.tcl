# ----------------------------------------------------------------------------
# netsim_faults.tcl   Faulty databases for the netlist simulations
# ----------------------------------------------------------------------------

# NETSIM_FAULT=chain NETSIM_DB=5_place.odb NETSIM_FAULTY_DB=chain.odb \
#   openroad -exit -no_init tests/cases/netsim_faults.tcl
#
# NETSIM_FAULT selects one fault:
#   chain   flop 799 of chain 3 bypassed, so the chain is one flop short
#   reset   the flop behind tx_valid loses its reset
#   memory  read data bit 5 of the residence-limit macro stuck at 0

read_db $::env(NETSIM_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

# Hold repair puts delay cells on the scan paths, so they are looked
# through like buffers.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Load pin of a net on the given pin name, looking through buffers
proc find_load {net pin_name} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq $pin_name} {
      return $term
    }
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [is_buffer [$term getInst]]} {
      set found [find_load [[[$term getInst] findITerm X] getNet] $pin_name]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Driving flop of a net, looking back through buffers
proc find_driver_flop {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set inst   [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        return $inst
      }
      if {[is_buffer $inst]} {
        return [find_driver_flop [[$inst findITerm A] getNet]]
      }
    }
  }
  return ""
}

proc tie_net {block db master pin name} {
  set tie [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm $pin] connect $net
  return $net
}

switch $::env(NETSIM_FAULT) {
  chain {
    set net   [[$block findBTerm "scan_in\[3\]"] getNet]
    set feeds {}
    for {set k 1} {$k <= 800} {incr k} {
      set term [find_load $net SCD]
      if {$term eq ""} {
        puts "Error: chain 3 ends before flop $k"
        exit 1
      }
      lappend feeds $net
      set net [[[$term getInst] findITerm Q] getNet]
    }
    $term disconnect
    $term connect [lindex $feeds end-1]
    puts "Flop 799 of chain 3 bypassed, [[$term getInst] getName] now follows flop 798"
  }
  reset {
    set flop [find_driver_flop [[$block findBTerm tx_valid] getNet]]
    if {$flop eq ""} {
      puts "Error: no flop found behind tx_valid"
      exit 1
    }
    set term [$flop findITerm RESET_B]
    $term disconnect
    $term connect [tie_net $block $db sg13g2_tiehi L_HI fault_reset_tie]
    puts "Reset removed from [$flop getName]"
  }
  memory {
    set macro [$block findInst u_limit.u_macro]
    set term  [$macro findITerm "A_DOUT\[5\]"]
    set net   [$term getNet]
    $term disconnect
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] fault_memory_tie]
    [$tie findITerm L_LO] connect $net
    puts "A_DOUT\[5\] of [$macro getName] stuck at 0"
  }
  default {
    puts "Error: unknown fault $::env(NETSIM_FAULT)"
    exit 1
  }
}

write_db $::env(NETSIM_FAULTY_DB)
