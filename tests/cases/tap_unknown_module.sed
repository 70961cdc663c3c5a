s/^  tap dut (\.\*);/  tap_controller dut (.*);/
