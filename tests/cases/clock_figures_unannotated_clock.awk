# copies a SPEF without the parasitics of the clock nets (names matching nets), which leaves
# them unannotated

BEGIN {
  if (nets == "") nets = "^(clknet_|core_clk$|cfg_clk$)"
}

/^\*NAME_MAP/ { in_map = 1 }
/^\*PORTS/ { in_map = 0 }
in_map && NF == 2 && $2 ~ nets { clock[$1] = 1 }

/^\*D_NET / { skip = ($2 in clock) }
!skip { print }
/^\*END/ { skip = 0 }
