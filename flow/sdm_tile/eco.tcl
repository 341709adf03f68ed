# sdm_tile placement fixes, sourced after repair and before legalization.
# The tile has needed none so far.
