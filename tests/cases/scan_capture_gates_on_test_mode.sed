# every clock gate's test pin taken from test_mode again in place of scan_en
/__sdlclkp_[0-9]/,/;/s/\.SCE([^)]*)/.SCE(test_mode)/
