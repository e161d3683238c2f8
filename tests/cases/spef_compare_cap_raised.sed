# bad input for scripts/spef_compare.py: the first net's total capacitance gains a leading digit 1,
# from 9.7e-05 pF to 19.7e-05 pF say, so one net stands far beyond any tolerance
0,/^\*D_NET /s/^\(\*D_NET [^ ]* \)\([0-9]\)/\11\2/
