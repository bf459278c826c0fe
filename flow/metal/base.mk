# The release whose base layers a metal release keeps: empty for a release that
# builds its own base layers. Release 1.3.1 keeps release 1.3's (commit 0d1cacb,
# run rel-11); runs/base_1.3.sums holds the checksums of the final DEF and GDS of
# both levels, written by scripts/layout_sums.py on the build of run rel-9 at
# 5555e34, whose layout files are those of 0d1cacb (0d1cacb changes only the power
# breakdown's report).
BASE_COMMIT = 0d1cacb
BASE_SUMS = runs/base_1.3.sums
