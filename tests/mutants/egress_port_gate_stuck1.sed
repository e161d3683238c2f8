# egress port slice gate enable stuck at 1
# in lrc_egress_fifo.v
s/\.enable      (occupied | refill_valid),/.enable      (1'b1),/
