/^  PIN mclk$/,/^  END mclk$/s/RECT .*;/RECT  0 1.000 0.084 1.024 ;/
