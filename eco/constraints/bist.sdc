source [file join [file dirname [info script]] .. .. constraints bist.sdc]

# No observation bound here: with test_mode at 0 the observation clock gates
# are closed, so no path ends at an observation flop in this mode, and the
# bound would match nothing (the sign-off command's exceptions check). The
# sign-off configuration reads release 1.0's file for this mode; this copy
# serves the hand-off views, which take every mode from one folder.
