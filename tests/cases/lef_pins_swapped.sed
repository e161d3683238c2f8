/^  \(PIN\|END\) egr_tdata\[3\]$/{
  s/\[3\]$/[4]/
  b
}
/^  \(PIN\|END\) egr_tdata\[4\]$/s/\[4\]$/[3]/
