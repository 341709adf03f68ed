# laypnr settings for every layout stage, sourced once the design is loaded

# The router's own crosstalk cures buffer wires over hardened blocks that no
# limit of ours asks for: at the top they took 7,400 buffers and crowded the
# spine's west end past what global routing could clear.
set_signoff_parts -noise_cures 0

# Hold repair pads ends that already meet the hold margin narrowly, unless it
# is told to keep nothing in hand there; a block that sets hold_padding to 0
# asks for that.
if {[info exists ::hold_padding] && !$::hold_padding} {
    set ::hold_repair_options -hold_missed_only
}
