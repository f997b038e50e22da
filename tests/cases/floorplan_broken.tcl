# Broken lane floorplan

# Take the mirror off the west stack and move lane_data[0] to the north edge.
# The floorplan check must fail on this database.
read_db build/cdr_lane/place.odb
set block [ord::get_db_block]

# unmirror bank 0
set bank [$block findInst u_buffer.u_bank0.u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

# move a lane pin north
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name {lane_data[0]} -layer M5 -pin_size {0.048 0.384} -force_to_die_boundary \
  -location [list 20.0 [expr {double([$die yMax]) / $dbu}]]

write_db build/cdr_lane/floorplan_broken.odb
