# Released views of the partition

The files beside this one are generated: `make lane-release` copies them
from `build/cdr_lane/views`, where `flow/views.tcl` writes them from the
routed partition (`make lane-views`). They are the abstract `cdr_lane.lef`
and the timing views `cdr_lane_slow.lib`, `cdr_lane_typical.lib` and
`cdr_lane_fast.lib`, and they are not edited by hand.

The top is laid out on these copies, so that its layout starts from a clean
checkout beside the partition's. The partition's sign-off (`rebuilt`, in
`signoff/cdr_lane.toml`) fails unless each copy equals the view of the
partition as built.
