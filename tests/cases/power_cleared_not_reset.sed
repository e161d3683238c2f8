/^      cleared\[[0-3]\] <= 3'd0;$/d
