# Release 1.2's base with its metal revision M1, in the mission window of the workload run at 140 MHz. This file is
# read in a checkout of commit c582ee7, whose root its paths count from: make release-1-2-mission-power copies it
# there (scripts/release_1_2_power.mk). The included configuration sets the name, so runs of this one are reported
# as gavdos_lin-m1. Never run it with --record.
include = "signoff/gavdos_lin_m1.toml"

# MISSION WINDOW
# From the rise of the interpolator enable, after the table load, to the end of the sustained stream, in the times of
# sign-off's activity run at 7.142 ns. make release-1-2-mission-window-check compares them with a fresh run.
[power]
corner = "typ_1p20V_25C"
from_ns = 692578.595
to_ns = 731020.410
