/^      credit <= 12'd0;$/d
