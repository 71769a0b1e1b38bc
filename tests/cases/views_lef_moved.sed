# The block grows by one row, one pin is left out, one is moved to the corner and one goes down a layer.
s/^\(  SIZE [0-9.]* BY \)[0-9.]*/\1170.369/
/^  PIN ahb_haddr\[10\]$/,/^  END ahb_haddr\[10\]$/d
/^  PIN ahb_haddr\[11\]$/,/^  END ahb_haddr\[11\]$/s/RECT .*/RECT  0 0 0.024 0.084 ;/
/^  PIN ahb_haddr\[1\]$/,/^  END ahb_haddr\[1\]$/s/LAYER M5 ;/LAYER M4 ;/
