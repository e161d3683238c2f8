# speed grade g1250: the same block at 1.25 GHz, core clock 800 ps; every other figure as g1125's
[[goal]]
figure = "period_ns"
max = 0.8
