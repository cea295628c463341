# Routing ECO net list of the twelfth to fourteenth layouts (RTL of b523e9b), which flow/drt_eco.tcl
# read as flow/drt_eco_nets.txt up to commit 67a9f56; the layouts of later RTL do not use it
net49658  # sign-off routing check, twelfth layout: corner spacing on M3 with net54554 at (83.835, 58.113) um
net54554  # sign-off routing check, twelfth layout: corner spacing on M3 with net49658 at (83.835, 58.113) um
