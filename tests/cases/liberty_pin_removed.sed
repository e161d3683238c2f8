# the register request pin and all its arcs removed from the view
/^    pin("cfg_req") {$/,/^    }$/d
