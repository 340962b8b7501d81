s/assign checks_off = !rst_n || test || !released\[3\];/assign checks_off = !rst_n || test;/
