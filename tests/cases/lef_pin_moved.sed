/^  PIN dsc_ready$/,/^  END dsc_ready$/s/RECT  110.784 0 110.808 0.24 ;/RECT  110.832 0 110.856 0.24 ;/
