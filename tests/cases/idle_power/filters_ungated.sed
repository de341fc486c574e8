# expect: FAIL idle_power: idle is
# holds the clock gates of the band filters' sum and product registers open, which keeps the function and clocks those
# registers through idle
/sg13g2_slgcp_1 \\u_sharpen\.u_bandpass\.u_[a-z]*\.u_gate_\(vertical\|horizontal\)_\(sum\|product\)\.u_cell /,/);/ s/\.GATE([^)]*)/.GATE(1'b1)/
