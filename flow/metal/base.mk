# The release whose base layers a metal release keeps: empty for a release that
# builds its own base layers.
BASE_COMMIT =
BASE_SUMS =
