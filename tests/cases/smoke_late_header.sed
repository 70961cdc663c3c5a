s/!= latency(LANES)) begin/!= latency(LANES) + 1) begin/
