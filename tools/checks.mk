# GATE-LEVEL SIMULATION
# The kit's cell models run without their specify blocks. The check scripts
# fill in {top}, {saif}, {scope} and {start}.
CHECK_SIMULATE := poppy sim -nospecify --threads 4 --top {top}
CHECK_ACTIVITY := --activity {saif} --activity-scope {scope} --activity-from {start}

# LAYOUT AND POWER SESSIONS
CHECK_LAYOUT := laypnr -exit -threads 4
