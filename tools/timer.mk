# Timers of the own checks, included by scripts/checks.mk

# Clock report and the placement of the bad-case layout
CHECK_TIMER ?= laypnr

# OpenROAD stays for the capture-pulse SDF and the views check, where laypnr gave
# other figures (Tools, Timers of the own checks)
CAPTURE_TIMER ?= openroad
VIEWS_TIMER ?= openroad

# Power of the idle block from its simulation dump, at four threads
POWER_TIMER ?= laypnr -exit -no_splash -threads 4
