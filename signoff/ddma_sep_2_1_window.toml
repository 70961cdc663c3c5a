include = "signoff/ddma_sep_2_1.toml"

# POWER WINDOW
# The power over the nine steady gates that the project's power check reads
# (make check-power, full_load window), to compare the two on one window.
[power]
from_ns = 7228.125
to_ns = 36028.125
