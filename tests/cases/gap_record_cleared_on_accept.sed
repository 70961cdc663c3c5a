/^  \/\/ GAP RECORD$/,/^  end$/s/^    end else if (gate_start) begin$/    end else if (gate_accept) begin/
