# Placement timing repair

# Repair setup before legalization
# The slow corner sets every setup path; hold waits for the clock tree.
puts "repairing setup after global placement"
repair_timing_helper -setup
report_worst_slack -max -digits 1
report_tns -digits 1

# Join the supply pins of the buffers that the repairs added
global_connect
