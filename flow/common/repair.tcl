# setup repair on the global placement; the detail placement step legalizes what it moves
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
