# Under --no-guess the run ends with the checks named here. Placement is the only one
# due before the clock tree, since ideal clocks on the unbuffered clock net miss the
# pulse width limits.
check_run placement
source $::env(CHECK_SCRIPT)
