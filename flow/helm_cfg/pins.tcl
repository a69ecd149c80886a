# Top pins in the committed order of pin_order.cfg, over the slices' own pins

source [file join [file dirname [info script]] .. common pins.tcl]
source [file join [file dirname [info script]] spans.tcl]

place_pin_rows [file join [file dirname [info script]] pin_order.cfg] top_span
