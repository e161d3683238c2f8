# speed grade g1125: release 1.2's block at 1.125 GHz, core clock 888.8 ps
[[goal]]
figure = "period_ns"
max = 0.8888
