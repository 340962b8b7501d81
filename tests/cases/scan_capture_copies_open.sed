# every copy of a clock gate made by the clock tree stage passes every edge
/_copy[0-9]*  *(\.GATE(/ s/\.GATE([^)]*)/.GATE(1'b1)/
