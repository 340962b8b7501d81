s/assign checks_off = !rst_n || !released\[3\];/assign checks_off = !rst_n;/
