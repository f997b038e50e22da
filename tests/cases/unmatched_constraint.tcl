# Read the lane constraints and one more that matches nothing

read_db build/cdr_lane/place.odb
set corners {slow}
source flow/libraries.tcl
read_sdc constraints/cdr_lane_func.sdc
read_sdc tests/cases/unmatched_constraint.sdc
