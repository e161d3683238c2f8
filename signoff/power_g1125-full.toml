# full-encode workload of grade g1125 at SS, at least 8% below release 1.3
[[goal]]
figure = "power_mw"
max = 49.9
