# The release whose base layers a metal release keeps: empty for a release that
# builds its own base layers, as release 1.4 does. Release 1.3.1 (commit 8b3dfe4)
# kept release 1.3's (commit 0d1cacb), held to runs/base_1.3.sums.
BASE_COMMIT =
BASE_SUMS = runs/base_1.3.sums
