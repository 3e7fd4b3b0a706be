# chains 1 and 2 hang on the end of chain 0, which grows past the limit
set block [ord::get_db_block]
foreach chain {1 2} {
  set head {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]

  # the scan input reaches its first flop through a port buffer, and on a routed layout
  # through hold buffers as well
  for {set step 0} {$step < 16 && $head eq {} && $net ne {}} {incr step} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set head $iterm
      } elseif {[$iterm isInputSignal]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  if {$head eq {}} {
    error "no scan input pin found behind scan_in\[$chain\]"
  }
  set tail [[[$block findInst scan_out_gate_[expr {$chain - 1}]] findITerm A] getNet]
  $head disconnect
  $head connect $tail
}
