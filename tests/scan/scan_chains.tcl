# Netlist and scan chain lengths of a stitched database, for the scan shift simulation

set database $::env(SCAN_DATABASE)
set netlist $::env(SCAN_NETLIST)
set lengths_file $::env(SCAN_LENGTHS)

read_db $database
set block [ord::get_db_block]

proc fail {message} {
  puts "scan chains: $message"
  exit 1
}

# Chains, traced from each scan_out port back to its scan_in port
# Buffers and delay cells that repair puts on a link are passed through.
proc trace_chain {chain} {
  global block
  set port [$block findBTerm scan_out_$chain]
  if {$port eq "NULL"} {
    fail "no port scan_out_$chain"
  }
  set flops {}
  set net [$port getNet]
  while {1} {
    if {$net eq "NULL"} {
      fail "chain $chain is open after [llength $flops] flops"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {[$bterm getName] ne "scan_in_$chain"} {
          fail "chain $chain starts at [$bterm getName]"
        }
        return $flops
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      fail "net [$net getName] of chain $chain has [llength $drivers] drivers"
    }
    set driver [[lindex $drivers 0] getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      if {[dict exists $::chain_of [$driver getName]]} {
        fail "[$driver getName] is on chain [dict get $::chain_of [$driver getName]] and on chain $chain"
      }
      dict set ::chain_of [$driver getName] $chain
      lappend flops [$driver getName]
      set net [[$driver findITerm SCD] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      fail "chain $chain passes through [$driver getName] ($master)"
    }
  }
}

set chain_of [dict create]
# Spare flops stay out of the chains, tied off until an ECO uses them
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}

set chains 0
while {[$block findBTerm scan_out_$chains] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  fail "$database has no scan_out ports"
}

set total 0
set output [open $lengths_file w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [llength [trace_chain $chain]]
  puts $output "$chain $length"
  incr total $length
}
close $output

puts "scan chains: $chains chains, $total of $scan_flops scan flops on them"
if {$total != $scan_flops} {
  fail "[expr {$scan_flops - $total}] scan flops are on no chain"
}

write_verilog $netlist
