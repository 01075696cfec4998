# irq on M5 in the widest gap inside the APB group on the south edge, between
# apb_prdata[31] at 52.524 um and apb_prdata[25] at 54.636 um, on the track
# nearest its middle, so that it has a free track on either side
place_pin -pin_name {irq} -layer M5 -location {53.580 0.042} -pin_size {0.024 0.084}
