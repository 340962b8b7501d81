s/assign checks_off = !rst_n || scan_en || !released\[3\];/assign checks_off = !rst_n || scan_en;/
