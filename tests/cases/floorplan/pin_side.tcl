# expect: pin pb_req_valid is on the west edge, expected north
place_pin -pin_name pb_req_valid -layer Metal3 -location {0 400.26} -pin_size {1.0 0.3} -force_to_die_boundary
