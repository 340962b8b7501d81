# the fold's holding register never reaches E0, so a vector completed on an odd cycle is lost
s/assign e0_fold_load = ~parity & (hold_valid | fold_vector);/assign e0_fold_load = ~parity \& fold_vector;/
