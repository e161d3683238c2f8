# functional constraints with every ingress input declared a false path, which leaves the
# ingress inputs budget without a path to report
source constraints/lrc_updater_func.sdc
set_false_path -from $ingress_in
