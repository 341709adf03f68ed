# taree_sdm placement fixes

# Scan and stream ports run up to 250 um over and between the tiles, which
# repair_design leaves whole when no limit is broken. Cut them for length, so
# that their buffers sit in the channels and the spine.
repair_design -max_wire_length 100
