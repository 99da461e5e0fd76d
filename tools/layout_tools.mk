# Place and route command line, included by tools.mk. Every layout run takes
# four threads, pinned.
PNR ?= laypnr
PNR_THREADS ?= 4
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -exit

# The checked run stops where a constraint matches nothing or a setting is
# guessed, and ends non-zero on any such stop
PNR_CHECKED_RUN = $(PNR) -threads $(PNR_THREADS) --no-guess -exit

# Stage hooks of the router, sourced by the flow's scripts
LAYOUT_HOOKS = tools/layout_hooks.tcl
