# Deliberate test fault: the hit queue's clock gates bypassed, coarse and fine, so its flops run on the free clk_core

set block_file $env(DESIGN_FILE)
read_db $block_file
set block [ord::get_db_block]
set coarse [$block findInst u_gate_hit_queue.u_gate]
if {$coarse eq "NULL"} {
  puts stderr "Error: no coarse gate u_gate_hit_queue.u_gate"
  exit 1
}

# Gates below a clock net, through buffers and inverters
proc gates_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set output [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[gates_below $output]
      }
    }
  }
  return $found
}

# Every load of a gate's output moves to the clock at its input
proc bypass {gate} {
  set clock [[$gate findITerm CLK] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  set moved 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $clock
      incr moved
    }
  }
  return $moved
}

set fine [gates_below [[$coarse findITerm GCLK] getNet]]
set moved 0
foreach gate $fine {
  incr moved [bypass $gate]
}
incr moved [bypass $coarse]
puts "bypassed [$coarse getName] and [llength $fine] gates below it, $moved loads moved"
write_db $block_file
