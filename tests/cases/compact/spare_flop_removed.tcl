# the first spare flip-flop of the report taken out of the design
odb::dbInst_destroy [$block findInst spare_c00_flop]
