# Static timer of the project's own timing checks (checks/timing.mk)

# One session reads both levels flat: about a minute and 7 GB at 268,000 cells.
TIMING = laypnr -threads 4 -exit
