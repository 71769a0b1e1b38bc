# Chain 5's inversion is turned over in the handed-off plusargs.
/^+invert5=[01]$/y/01/10/
