/^    pin("scan_in\[5\]") {$/,/^    }$/s/related_pin : "scan_clk"/related_pin : "core_clk"/
