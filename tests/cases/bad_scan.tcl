# chains 1 and 2 hang on the end of chain 0, which grows past the limit
set block [ord::get_db_block]
foreach chain {1 2} {
  set head {}
  foreach iterm [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set head $iterm
    }
  }
  set tail [[[$block findInst scan_out_gate_[expr {$chain - 1}]] findITerm A] getNet]
  $head disconnect
  $head connect $tail
}
