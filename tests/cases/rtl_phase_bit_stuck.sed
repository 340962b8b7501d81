# bit 43 of the waiting phase model stuck at 1
s/pending_phase <= cap_phase;/pending_phase <= cap_phase | (64'd1 << 43);/
