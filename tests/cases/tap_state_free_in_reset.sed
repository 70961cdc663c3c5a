s/^      state <= TEST_LOGIC_RESET;$/      state <= state_next;/
