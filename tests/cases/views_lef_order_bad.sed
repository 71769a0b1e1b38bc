# The block is as wide as release 1.2's, one pin is left out, one moves to the west edge, one moves ahead of its
# neighbours on the north edge and one goes up a layer.
s/^\(  SIZE \)[0-9.]*/\1112.86/
/^  PIN ahb_haddr\[10\]$/,/^  END ahb_haddr\[10\]$/d
/^  PIN ahb_haddr\[11\]$/,/^  END ahb_haddr\[11\]$/s/RECT .*/RECT  0 80.1 0.084 80.124 ;/
/^  PIN ahb_haddr\[0\]$/,/^  END ahb_haddr\[0\]$/s/RECT  *[0-9.]* \([0-9.]*\) [0-9.]* \([0-9.]*\) ;/RECT  0.5 \1 0.524 \2 ;/
/^  PIN ahb_haddr\[1\]$/,/^  END ahb_haddr\[1\]$/s/LAYER M5 ;/LAYER M7 ;/
