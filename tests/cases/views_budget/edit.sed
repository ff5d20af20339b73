s/-min 0 \[get_ports {scan_en scan_in\[\*\]}\]/-min 20 [get_ports {scan_en scan_in[*]}]/
