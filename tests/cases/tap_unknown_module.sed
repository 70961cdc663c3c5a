s/^  tap #(\(.*\)) dut (\.\*);/  tap_controller #(\1) dut (.*);/
