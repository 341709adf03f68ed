# taree_sdm placement fixes

# Scan and stream ports run up to 250 um over and between the tiles, which
# repair_design leaves whole when no limit is broken. Cut them for length, so
# that their buffers sit in the channels and the spine.
repair_design -max_wire_length 100

# The status counters take a one-bit enable from the loader and the collector
# at the spine's ends into a 32-bit carry chain at the slave, which global
# placement alone leaves about 50 ps short.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
