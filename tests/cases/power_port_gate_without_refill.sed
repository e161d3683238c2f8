s/^    \.enable      (occupied | refill_valid),$/    .enable      (occupied),/
