# The release whose base layers a metal release keeps: empty for a release that
# builds its own base layers. Release 1.3.1 keeps release 1.3's (commit 5555e34,
# run rel-9); runs/base_1.3.sums holds the checksums of that run's final DEF and
# GDS of both levels, written by scripts/layout_sums.py.
BASE_COMMIT = 5555e34
BASE_SUMS = runs/base_1.3.sums
