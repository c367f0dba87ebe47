# deliberate test bug: det_valid is moved from the east edge to the west edge
# in the placed database, so check_floorplan must fail
read_db build/flow/3_4_detail_place.odb
place_pin -pin_name det_valid -layer M4 -location {0 60.0} -pin_size {0.192 0.024} -force_to_die_boundary
puts "fault: det_valid placed on the west edge"
write_db build/flow/3_4_detail_place.odb
