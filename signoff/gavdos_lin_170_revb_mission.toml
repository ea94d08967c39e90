# The included configuration sets the name, and no other file may change it, so runs of this one are reported as
# gavdos_lin_170-revb. Never run it with --record, which would write its figures over that configuration's own.
include = "signoff/gavdos_lin_170_revb.toml"

# The corner is set per run (-D corner=fast_1p32V_m40C).
[vars]
corner = "typ_1p20V_25C"

# MISSION WINDOW
# From the rise of the interpolator enable, after the table load, to the end of the sustained stream, in the times of
# sign-off's activity run. make mission-window-check compares them with a fresh run.
[power]
corner = "$corner"
from_ns = 673575.289
to_ns = 706493.902
